module eq_regfile_hclk
  import eq_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        hclk_active,
  input  logic        clk_in_reset,
  output logic [58:0] settings_word,
  output logic        settings_request,
  input  logic        settings_ack,
  input  logic [47:0] status_word,
  input  logic        status_request,
  output logic        status_ack
);

  // register offsets, in words
  localparam logic [3:0] ADDR_ID = 4'd0;
  localparam logic [3:0] ADDR_CTRL = 4'd1;
  localparam logic [3:0] ADDR_DECISION = 4'd2;
  localparam logic [3:0] ADDR_LMS = 4'd3;
  localparam logic [3:0] ADDR_ESTIMATOR = 4'd4;
  localparam logic [3:0] ADDR_DETECTOR = 4'd5;
  localparam logic [3:0] ADDR_STATE = 4'd6;
  localparam logic [3:0] ADDR_COUNT_DETECT = 4'd7;
  localparam logic [3:0] ADDR_COUNT_BUSY = 4'd8;
  localparam logic [3:0] ADDR_COUNT_SEED = 4'd9;
  localparam logic [3:0] ADDR_CLEAR = 4'd10;

  // reset distribution
  logic reset_n;

  always_ff @(posedge hclk) begin
    reset_n <= hrst_n;
  end

  assign hclk_active = reset_n;

  // synchronizers from clk
  logic clk_reset_seen;
  logic settings_ack_seen;
  logic status_request_seen;

  eq_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_clk_state_sync (
    .clk  (hclk),
    .rst_n(reset_n),
    .d    (clk_in_reset),
    .q    (clk_reset_seen)
  );

  eq_sync #(
    .WIDTH(2)
  ) u_handshake_sync (
    .clk  (hclk),
    .rst_n(reset_n),
    .d    ({status_request, settings_ack}),
    .q    ({status_request_seen, settings_ack_seen})
  );

  // address phase decode
  logic [3:0] address_index;
  logic       address_mapped;
  logic       address_crosses;
  logic       access;
  logic       refused;

  assign address_index = ahb_haddr[5:2];
  assign address_mapped = (ahb_haddr[11:6] == 6'd0) && (address_index <= ADDR_CLEAR);
  assign address_crosses = (address_index != ADDR_ID) && (address_index != ADDR_STATE);
  assign access = reset_n && ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign refused = (ahb_hsize != 3'b010) || !address_mapped || (address_crosses && clk_reset_seen);

  // data phase state
  logic       data_valid;
  logic       data_write;
  logic [3:0] data_index;
  logic       error_first;
  logic       error_second;
  logic       write_commit;

  assign write_commit = data_valid && data_write && ahb_hready;

  // shadow settings
  logic        adapt;
  logic        observe;
  logic [15:0] amp;
  logic [3:0]  soft_shift;
  logic [3:0]  step;
  logic [15:0] noise;
  logic [7:0]  threshold;
  logic [7:0]  min_changes;
  logic        clear_toggle;
  logic        clear_request;

  // settings handshake
  logic settings_pending;
  logic settings_write;
  logic settings_busy;
  logic transfer_start;
  logic clear_write;

  assign settings_busy = settings_request != settings_ack_seen;
  assign clear_write = write_commit && (data_index == ADDR_CLEAR) && ahb_hwdata[0];
  assign transfer_start = settings_pending && !settings_busy && !clk_reset_seen;

  always_comb begin
    settings_write = 1'b0;
    if (write_commit) begin
      case (data_index)
        ADDR_CTRL,
        ADDR_DECISION,
        ADDR_LMS,
        ADDR_ESTIMATOR,
        ADDR_DETECTOR: settings_write = 1'b1;
        ADDR_CLEAR: settings_write = ahb_hwdata[0];
        default: settings_write = 1'b0;
      endcase
    end
  end

  // status snapshot
  logic [15:0] status_detect;
  logic [15:0] status_busy;
  logic [15:0] status_seed;

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_index <= ADDR_ID;
      error_first <= 1'b0;
      // an ERROR refused at the edge before the reset still gets its second cycle
      error_second <= error_first;
      adapt <= 1'b1;
      observe <= 1'b0;
      amp <= 16'd2048;
      soft_shift <= 4'd9;
      step <= 4'd4;
      noise <= 16'd256;
      threshold <= 8'd96;
      min_changes <= 8'd48;
      clear_toggle <= 1'b0;
      clear_request <= 1'b0;
      settings_pending <= 1'b1;
      settings_request <= 1'b0;
      status_ack <= 1'b0;
      status_detect <= 16'd0;
      status_busy <= 16'd0;
      status_seed <= 16'd0;
    end else begin
      // address and data phases
      if (ahb_hready) begin
        data_valid <= access && !refused;
        data_write <= ahb_hwrite;
        data_index <= address_index;
      end
      error_first <= access && refused;
      error_second <= error_first;

      // register writes
      if (write_commit) begin
        case (data_index)
          ADDR_CTRL: begin
            adapt <= ahb_hwdata[0];
            observe <= ahb_hwdata[1];
          end
          ADDR_DECISION: begin
            amp <= ahb_hwdata[15:0];
            soft_shift <= ahb_hwdata[19:16];
          end
          ADDR_LMS: step <= ahb_hwdata[3:0];
          ADDR_ESTIMATOR: noise <= ahb_hwdata[15:0];
          ADDR_DETECTOR: begin
            threshold <= ahb_hwdata[7:0];
            min_changes <= ahb_hwdata[15:8];
          end
          default: ;
        endcase
      end

      // settings transfer
      // A clear request waits for the next transfer, which toggles the bit, so
      // two writes of 1 never cancel. The toggle returns to zero along with the
      // clk side's copy, so the resend after a clk reset carries no clear.
      if (clk_reset_seen) begin
        settings_request <= 1'b0;
        settings_pending <= 1'b1;
        clear_toggle <= 1'b0;
        clear_request <= 1'b0;
      end else if (transfer_start) begin
        settings_request <= !settings_request;
        settings_pending <= settings_write;
        clear_toggle <= clear_toggle ^ clear_request;
        clear_request <= clear_write;
      end else if (settings_write) begin
        settings_pending <= 1'b1;
        clear_request <= clear_request || clear_write;
      end

      // status transfer
      if (clk_reset_seen) begin
        status_ack <= 1'b0;
        status_detect <= 16'd0;
        status_busy <= 16'd0;
        status_seed <= 16'd0;
      end else if (status_request_seen != status_ack) begin
        status_ack <= status_request_seen;
        status_detect <= status_word[15:0];
        status_busy <= status_word[31:16];
        status_seed <= status_word[47:32];
      end
    end
  end

  // The held word is loaded only as the request toggles, so the clk side can
  // take it as soon as it sees the toggle. It needs no reset.
  always_ff @(posedge hclk) begin
    if (reset_n && transfer_start) begin
      settings_word <= {clear_toggle ^ clear_request, min_changes, threshold, noise, step, soft_shift, amp, observe, adapt};
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    case (data_index)
      ADDR_ID: read_data = {24'h4B4551, 4'd0, 4'(TAPS)};
      ADDR_CTRL: read_data = {30'd0, observe, adapt};
      ADDR_DECISION: read_data = {12'd0, soft_shift, amp};
      ADDR_LMS: read_data = {28'd0, step};
      ADDR_ESTIMATOR: read_data = {16'd0, noise};
      ADDR_DETECTOR: read_data = {16'd0, min_changes, threshold};
      ADDR_STATE: read_data = {30'd0, settings_pending || settings_busy || clk_reset_seen, clk_reset_seen};
      ADDR_COUNT_DETECT: read_data = {16'd0, status_detect};
      ADDR_COUNT_BUSY: read_data = {16'd0, status_busy};
      ADDR_COUNT_SEED: read_data = {16'd0, status_seed};
      default: read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata = (data_valid && !data_write) ? read_data : 32'd0;
  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_second;

endmodule
