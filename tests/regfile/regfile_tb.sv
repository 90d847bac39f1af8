`timescale 1ps/1ps

module regfile_tb;

  localparam int CLK_HIGH = 444;
  localparam int CLK_LOW = 445;
  localparam int CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam int HCLK_HALF = 1250;
  localparam int HCLK_PERIOD = 2 * HCLK_HALF;
  localparam int DRIVE_DELAY = 200;
  localparam int RESET_MARGIN = 200;
  localparam int MESSAGE_LIMIT = 12;
  localparam int DETAIL_LIMIT = 100;
  localparam int SETTLE_READS = 100;

  // minimum reset lengths from the interface's reset table
  localparam int RST_LENGTH = (16 * CLK_PERIOD > 4 * HCLK_PERIOD) ? 16 * CLK_PERIOD : 4 * HCLK_PERIOD;
  localparam int HRESET_LENGTH = (4 * HCLK_PERIOD > 8 * CLK_PERIOD) ? 4 * HCLK_PERIOD : 8 * CLK_PERIOD;

  // From rst_n falling until the hclk side must show it: the reset
  // synchronizer and distribution flop, the clk side's state flop, the two
  // hclk stages, the read data register and the bench's own join delay.
  localparam int RESET_SEEN_LIMIT = 2 * CLK_PERIOD + 4 * HCLK_PERIOD;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LMS = 12'h00C;
  localparam logic [11:0] ADDR_STATE = 12'h018;
  localparam logic [11:0] ADDR_COUNT_DETECT = 12'h01C;
  localparam logic [11:0] ADDR_COUNT_BUSY = 12'h020;
  localparam logic [11:0] ADDR_COUNT_SEED = 12'h024;
  localparam logic [11:0] ADDR_CLEAR = 12'h028;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h100;
  localparam logic [23:0] ID_NAME = 24'h4B4551;
  localparam logic [3:0] STEP_RESET = 4'd4;

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // {ahb_hreadyout, ahb_hresp}
  localparam logic [1:0] BUS_OKAY = 2'b10;
  localparam logic [1:0] BUS_ERROR_FIRST = 2'b01;
  localparam logic [1:0] BUS_ERROR_SECOND = 2'b11;

  typedef enum int {
    JOIN_DIRECT,
    JOIN_RESET_LATE,
    JOIN_ACK_LATE
  } join_t;

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } transfer_t;

  // clocks, unrelated in phase
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #317;
    forever begin
      clk = 1'b1;
      #CLK_HIGH;
      clk = 1'b0;
      #CLK_LOW;
    end
  end

  initial begin
    #101;
    forever #HCLK_HALF hclk = ~hclk;
  end

  // resets through their synchronizers, as at the top level
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic clk_rst_sync_n;
  logic rst_dist;
  logic hrst_n;

  eq_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_async_n(rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (clk_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_dist <= clk_rst_sync_n;
  end

  eq_reset_sync u_hclk_reset_sync (
    .clk        (hclk),
    .rst_async_n(hresetn),
    .test_mode  (1'b0),
    .rst_sync_n (hrst_n)
  );

  // bus
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  // clk side
  logic        inc_detect = 1'b0;
  logic        inc_busy = 1'b0;
  logic        inc_seed = 1'b0;
  wire         cfg_adapt;
  wire         cfg_observe;
  wire  [15:0] cfg_amp;
  wire  [3:0]  cfg_soft_shift;
  wire  [3:0]  cfg_step;
  wire  [15:0] cfg_noise;
  wire  [7:0]  cfg_threshold;
  wire  [7:0]  cfg_min_changes;

  // crossing signals
  wire         hclk_active;
  wire         clk_in_reset;
  wire  [58:0] settings_word;
  wire         settings_request;
  wire         settings_ack;
  wire  [47:0] status_word;
  wire         status_request;
  wire         status_ack;

  // Either synchronizer toward hclk can be made to resolve a cycle after the
  // other, as it can in silicon and never does in a plain RTL run.
  join_t join_delay = JOIN_DIRECT;
  logic  clk_in_reset_late;
  logic  settings_ack_late;
  wire   clk_in_reset_joined;
  wire   settings_ack_joined;

  always @(clk_in_reset) clk_in_reset_late <= #HCLK_PERIOD clk_in_reset;
  always @(settings_ack) settings_ack_late <= #HCLK_PERIOD settings_ack;

  assign clk_in_reset_joined = (join_delay == JOIN_RESET_LATE) ? clk_in_reset_late : clk_in_reset;
  assign settings_ack_joined = (join_delay == JOIN_ACK_LATE) ? settings_ack_late : settings_ack;

  eq_regfile_hclk u_hclk (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .hclk_active     (hclk_active),
    .clk_in_reset    (clk_in_reset_joined),
    .settings_word   (settings_word),
    .settings_request(settings_request),
    .settings_ack    (settings_ack_joined),
    .status_word     (status_word),
    .status_request  (status_request),
    .status_ack      (status_ack)
  );

  eq_regfile_clk u_clk (
    .clk             (clk),
    .clk_rst_n       (rst_dist),
    .clk_in_reset    (clk_in_reset),
    .hclk_active     (hclk_active),
    .settings_word   (settings_word),
    .settings_request(settings_request),
    .settings_ack    (settings_ack),
    .status_word     (status_word),
    .status_request  (status_request),
    .status_ack      (status_ack),
    .cfg_adapt       (cfg_adapt),
    .cfg_observe     (cfg_observe),
    .cfg_amp         (cfg_amp),
    .cfg_soft_shift  (cfg_soft_shift),
    .cfg_step        (cfg_step),
    .cfg_noise       (cfg_noise),
    .cfg_threshold   (cfg_threshold),
    .cfg_min_changes (cfg_min_changes),
    .inc_detect      (inc_detect),
    .inc_busy        (inc_busy),
    .inc_seed        (inc_seed)
  );

  // results
  int    case_number = 0;
  string run_name = "start";
  logic  run_failed = 1'b0;
  int    case_runs = 0;
  int    case_runs_failed = 0;
  int    case_messages = 0;
  int    case_details = 0;
  int    runs = 0;
  int    runs_failed = 0;
  int    cases_failed = 0;
  int    messages = 0;

  function automatic void fail(input string message);
    run_failed = 1'b1;
    messages++;
    case_messages++;
    if (case_messages <= MESSAGE_LIMIT)
      $error("regfile_tb: case %0d, %s: %s", case_number, run_name, message);
  endfunction

  function automatic void detail(input string message);
    if (case_details < DETAIL_LIMIT)
      $display("regfile_tb: case %0d, %s: %s", case_number, run_name, message);
    case_details++;
  endfunction

  function automatic string join_name(input join_t kind);
    case (kind)
      JOIN_DIRECT: return "direct join";
      JOIN_RESET_LATE: return "reset state late";
      default: return "acknowledge late";
    endcase
  endfunction

  // bus master: transfers from the queue, back to back
  transfer_t   requests[$];
  transfer_t   address_transfer;
  transfer_t   data_transfer;
  logic        address_phase = 1'b0;
  logic        data_phase = 1'b0;
  int          issued = 0;
  int          completed = 0;
  logic [31:0] response_data[$];
  logic        response_error[$];
  time         response_time[$];
  logic [3:0]  response_step[$];

  // ERROR rule, with the outputs as they were before each edge
  int          hclk_edges = 0;
  logic [1:0]  bus_state[int];
  logic [1:0]  bus_previous = BUS_OKAY;
  logic        checking = 1'b0;

  function automatic void check_bus(input logic [1:0] previous, input logic [1:0] now);
    if ($isunknown(now))
      fail($sformatf("HREADYOUT %b HRESP %b at edge %0d", now[1], now[0], hclk_edges));
    else if (previous == BUS_ERROR_FIRST && now != BUS_ERROR_SECOND)
      fail($sformatf("ERROR cut short at edge %0d: HREADYOUT 0 HRESP 1, then %b %b", hclk_edges, now[1], now[0]));
    else if (now == BUS_ERROR_SECOND && previous != BUS_ERROR_FIRST)
      fail($sformatf("HREADYOUT 1 HRESP 1 at edge %0d after %b %b", hclk_edges, previous[1], previous[0]));
    else if (now == 2'b00)
      fail($sformatf("wait state at edge %0d", hclk_edges));
  endfunction

  always @(posedge hclk) begin
    logic [1:0] now;
    logic       ready;

    hclk_edges++;
    now = {ahb_hreadyout, ahb_hresp};
    bus_state[hclk_edges] = now;
    if (checking)
      check_bus(bus_previous, now);
    bus_previous = now;
    ready = (ahb_hreadyout === 1'b1);

    // data phase ends
    if (data_phase && ready) begin
      response_data.push_back(ahb_hrdata);
      response_error.push_back(ahb_hresp);
      response_time.push_back($time);
      response_step.push_back(cfg_step);
      completed++;
      data_phase = 1'b0;
    end

    // address phase taken, or withdrawn in the first ERROR cycle
    if (address_phase) begin
      if (ready) begin
        data_transfer = address_transfer;
        data_phase = 1'b1;
      end else begin
        requests.push_front(address_transfer);
      end
      address_phase = 1'b0;
    end

    #DRIVE_DELAY;
    ahb_hwdata = data_phase ? data_transfer.data : 32'd0;
    if (ready && requests.size() > 0) begin
      address_transfer = requests.pop_front();
      address_phase = 1'b1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = address_transfer.write;
      ahb_haddr = address_transfer.address;
      ahb_hsize = address_transfer.size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hsize = SIZE_WORD;
    end
  end

  task automatic issue(input logic write, input logic [11:0] address, input logic [2:0] size,
                       input logic [31:0] data, output int index);
    transfer_t transfer;

    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.data = data;
    requests.push_back(transfer);
    index = issued;
    issued++;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int index;

    issue(1'b0, address, SIZE_WORD, '0, index);
    wait (completed > index);
    data = response_data[index];
    error = response_error[index];
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int index;

    issue(1'b1, address, SIZE_WORD, data, index);
    wait (completed > index);
    if (response_error[index])
      fail($sformatf("write of 0x%08h to 0x%03h got an ERROR", data, address));
  endtask

  // STATE until both bits read 0
  task automatic settle(output logic settled);
    logic [31:0] data;
    logic        error;

    settled = 1'b0;
    for (int count = 0; count < SETTLE_READS && !settled; count++) begin
      read(ADDR_STATE, data, error);
      settled = !error && data === 32'd0;
    end
  endtask

  task automatic settle_or_fail(input string when);
    logic settled;

    settle(settled);
    if (!settled)
      fail($sformatf("STATE does not read 0 within %0d reads %s", SETTLE_READS, when));
  endtask

  task automatic read_counts(output logic [15:0] counts[3], output logic error);
    logic [11:0] addresses[3];
    int          first;
    int          index;

    addresses = '{ADDR_COUNT_DETECT, ADDR_COUNT_BUSY, ADDR_COUNT_SEED};
    error = 1'b0;
    for (int slot = 0; slot < 3; slot++) begin
      issue(1'b0, addresses[slot], SIZE_WORD, '0, index);
      if (slot == 0)
        first = index;
    end
    wait (completed > index);
    for (int slot = 0; slot < 3; slot++) begin
      counts[slot] = response_data[first + slot][15:0];
      if (response_error[first + slot] || response_data[first + slot][31:16] !== 16'd0)
        error = 1'b1;
    end
  endtask

  // counter events on the clk side, one per cycle
  task automatic pulse_counters(input int detect, input int busy, input int seed);
    for (int cycle = 0; cycle < 3; cycle++) begin
      @(posedge clk);
      #DRIVE_DELAY;
      inc_detect = cycle < detect;
      inc_busy = cycle < busy;
      inc_seed = cycle < seed;
    end
    @(posedge clk);
    #DRIVE_DELAY;
    inc_detect = 1'b0;
    inc_busy = 1'b0;
    inc_seed = 1'b0;
  endtask

  task automatic clk_reset();
    rst_n = 1'b0;
    #(RST_LENGTH + RESET_MARGIN);
    rst_n = 1'b1;
  endtask

  // the join changes only between runs, with both crossings quiet
  task automatic set_join(input join_t kind);
    settle_or_fail("before the join changes");
    repeat (3) @(posedge hclk);
    join_delay = kind;
  endtask

  function automatic void begin_run(input string name);
    run_name = name;
    run_failed = 1'b0;
  endfunction

  function automatic void end_run();
    case_runs++;
    if (run_failed)
      case_runs_failed++;
  endfunction

  function automatic void begin_case(input int number);
    case_number = number;
    case_runs = 0;
    case_runs_failed = 0;
    case_messages = 0;
    case_details = 0;
  endfunction

  function automatic void end_case(input string title);
    $display("regfile_tb: case %0d %s: %0d runs, %0d failed, %s", case_number, title, case_runs,
             case_runs_failed, case_messages == 0 ? "PASS" : "FAIL");
    runs += case_runs;
    runs_failed += case_runs_failed;
    if (case_messages != 0)
      cases_failed++;
  endfunction

  // settings values for LMS, never the reset value and never the last one
  logic [3:0] step_written = STEP_RESET;

  function automatic logic [3:0] next_step();
    step_written = (step_written >= 4'd15 || step_written < 4'd5) ? 4'd5 : step_written + 4'd1;
    return step_written;
  endfunction

  // the time cfg_step first takes the value being sent
  logic [3:0] step_expected = STEP_RESET;
  logic       step_watch = 1'b0;
  time        step_reached;

  always @(cfg_step or step_watch) begin
    if (step_watch && cfg_step === step_expected && step_reached == 0)
      step_reached = $time;
  end

  // cases 1 and 4: STATE while rst_n enters during a settings transfer, and
  // as its acknowledge returns
  localparam int STATE_READS = 40;

  task automatic state_run(input int writes, input int offset);
    logic [31:0] data;
    logic        error;
    logic [3:0]  value;
    int          write_index;
    int          index;
    time         fall;
    logic        reset_seen;
    string       reads;

    begin_run($sformatf("%s, %0d write%s, rst_n %0d ps after the write", join_name(join_delay), writes,
                        writes == 1 ? "" : "s", offset));
    settle_or_fail("before the run");
    if (writes == 2) begin
      write(ADDR_LMS, {28'd0, next_step()});
      settle_or_fail("after the first write");
    end

    // the write and a STATE read in every cycle from it on
    value = next_step();
    step_expected = value;
    step_reached = 0;
    step_watch = 1'b1;
    issue(1'b1, ADDR_LMS, SIZE_WORD, {28'd0, value}, write_index);
    for (int count = 0; count < STATE_READS; count++)
      issue(1'b0, ADDR_STATE, SIZE_WORD, '0, index);
    wait (completed > write_index);
    #offset;
    fall = $time;
    clk_reset();
    wait (completed > index);

    // every read
    reset_seen = 1'b0;
    reads = "";
    if (response_error[write_index])
      fail("the LMS write got an ERROR");
    for (int read_index = write_index + 1; read_index <= index; read_index++) begin
      int number;

      number = read_index - write_index;
      data = response_data[read_index];
      reads = {reads, $sformatf(" %0d", data)};
      if (response_error[read_index])
        fail($sformatf("STATE read %0d got an ERROR", number));
      if (data[0] === 1'b1)
        reset_seen = 1'b1;
      if (data[31:2] !== 30'd0 || $isunknown(data))
        fail($sformatf("STATE read %0d is 0x%08h", number, data));
      else if (data[1:0] == 2'b01)
        fail($sformatf("STATE read %0d is 1: clk logic in reset without a pending transfer", number));
      else if (data[1:0] == 2'b00 && (step_reached == 0 || step_reached >= response_time[read_index]))
        fail($sformatf("STATE read %0d is 0 before the clk side's step holds %0d (it holds %0d)", number,
                       value, response_step[read_index]));
      else if (data[1:0] == 2'b00 && response_step[read_index] !== value
               && response_time[read_index] - fall > RESET_SEEN_LIMIT)
        fail($sformatf("STATE read %0d is 0, %0d ps after rst_n fell, while the clk side's step is %0d", number,
                       response_time[read_index] - fall, response_step[read_index]));
    end
    if (!reset_seen)
      fail("no STATE read shows the clk logic in reset");

    // the write reaches the clk side after the reset
    settle_or_fail("after the reset");
    step_watch = 1'b0;
    if (cfg_step !== value)
      fail($sformatf("the clk side's step is %0d at the end, not %0d", cfg_step, value));
    read(ADDR_LMS, data, error);
    if (error || data !== {28'd0, value})
      fail($sformatf("LMS reads 0x%08h at the end, not %0d", data, value));
    if (run_failed)
      detail($sformatf("STATE reads%s", reads));
    end_run();
  endtask

  task automatic state_case(input int number, input int first_offset, input int last_offset, input string title);
    join_t kinds[3];

    begin_case(number);
    kinds = '{JOIN_DIRECT, JOIN_RESET_LATE, JOIN_ACK_LATE};
    begin_run("first reset");
    clk_reset();
    foreach (kinds[kind]) begin
      set_join(kinds[kind]);
      for (int writes = 1; writes <= 2; writes++)
        for (int offset = first_offset; offset <= last_offset; offset += CLK_PERIOD / 4)
          state_run(writes, offset);
    end
    end_case(title);
  endtask

  // case 2: several writes of 1 to CLEAR during one transfer
  task automatic clear_run(input logic with_lms, input int clears, input int idle);
    logic [15:0] baseline[3];
    logic [15:0] counts[3];
    logic        error;
    int          index;
    int          first;

    begin_run($sformatf("%s, %s%0d CLEAR write%s, %0d idle cycles first", join_name(join_delay),
                        with_lms ? "LMS then " : "", clears, clears == 1 ? "" : "s", idle));
    settle_or_fail("before the run");
    read_counts(baseline, error);
    if (error)
      fail("a counter read got an ERROR before the events");

    // 1, 2 and 1 events, then the counters once their snapshot has arrived
    pulse_counters(1, 2, 1);
    repeat (20) @(posedge hclk);
    settle_or_fail("after the events");
    read_counts(counts, error);
    if (error || counts[0] !== baseline[0] + 16'd1 || counts[1] !== baseline[1] + 16'd2
        || counts[2] !== baseline[2] + 16'd1)
      fail($sformatf("counters read %0d %0d %0d after 1 2 1 events from %0d %0d %0d", counts[0], counts[1], counts[2],
                     baseline[0], baseline[1], baseline[2]));

    // the burst, with no idle cycle
    repeat (idle) @(posedge hclk);
    first = issued;
    if (with_lms)
      issue(1'b1, ADDR_LMS, SIZE_WORD, {28'd0, next_step()}, index);
    for (int count = 0; count < clears; count++)
      issue(1'b1, ADDR_CLEAR, SIZE_WORD, 32'd1, index);
    wait (completed > index);
    for (int slot = first; slot <= index; slot++)
      if (response_error[slot])
        fail($sformatf("write %0d of the burst got an ERROR", slot - first + 1));

    settle_or_fail("after the burst");
    repeat (20) @(posedge hclk);
    read_counts(counts, error);
    if (error || counts[0] !== 16'd0 || counts[1] !== 16'd0 || counts[2] !== 16'd0) begin
      fail($sformatf("counters read %0d %0d %0d after the burst, not 0 0 0", counts[0], counts[1], counts[2]));
      detail($sformatf("counters %0d %0d %0d", counts[0], counts[1], counts[2]));
    end
    end_run();
  endtask

  task automatic clear_case();
    join_t kinds[3];

    begin_case(2);
    kinds = '{JOIN_DIRECT, JOIN_RESET_LATE, JOIN_ACK_LATE};
    foreach (kinds[kind]) begin
      set_join(kinds[kind]);
      for (int with_lms = 1; with_lms >= 0; with_lms--)
        for (int clears = 1; clears <= 3; clears++)
          for (int idle = 0; idle < 3; idle++)
            clear_run(with_lms[0], clears, idle);
    end
    end_case("several writes of 1 to CLEAR in one transfer");
  endtask

  // case 3: an ERROR response as hresetn falls
  task automatic cut_run(input logic [11:0] address, input logic [2:0] size, input int early, input int lead);
    logic [31:0] data;
    logic        error;
    int          index;
    int          address_edge;
    int          release_edge;
    logic [1:0]  after_address;
    logic [1:0]  after_next;
    logic        settled;

    begin_run($sformatf("%s, %s of 0x%03h, address phase at %s, hresetn %0d ps before f", join_name(join_delay),
                        size == SIZE_WORD ? "word read" : "byte read", address, early ? "f - 1" : "f", lead));
    write(ADDR_LMS, {28'd0, next_step()});
    settle_or_fail("before the run");

    // address phase at the next edge, which is f or f - 1
    @(posedge hclk);
    #1;
    address_edge = hclk_edges + 1;
    issue(1'b0, address, size, '0, index);
    #((1 + early) * HCLK_PERIOD - lead - 1);
    hresetn = 1'b0;
    #(HRESET_LENGTH + RESET_MARGIN);
    hresetn = 1'b1;

    // ID at e + 3, the first address phase accepted, then STATE at e + 4
    @(posedge hclk);
    #1;
    release_edge = hclk_edges;
    repeat (2) @(posedge hclk);
    #1;
    issue(1'b0, ADDR_ID, SIZE_WORD, '0, index);
    issue(1'b0, ADDR_STATE, SIZE_WORD, '0, index);
    wait (completed > index);
    data = response_data[index - 1];
    if (response_error[index - 1] || data[31:8] !== ID_NAME || data[7:4] !== 4'd0 || data[3:0] < 4'd3
        || data[3:0] > 4'd5)
      fail($sformatf("ID read at e + 3 gives 0x%08h, HRESP %b", data, response_error[index - 1]));
    data = response_data[index];
    if (response_error[index] || data !== 32'd2)
      fail($sformatf("STATE read at e + 4 gives 0x%08h, HRESP %b, not 2", data, response_error[index]));

    // the full response to the address phase, then OKAY until e + 3
    after_address = bus_state[address_edge + 1];
    after_next = bus_state[address_edge + 2];
    if (after_address != BUS_ERROR_FIRST || after_next != BUS_ERROR_SECOND) begin
      fail($sformatf("HREADYOUT HRESP after the address edge %b %b, after the next %b %b", after_address[1],
                     after_address[0], after_next[1], after_next[0]));
      detail($sformatf("HREADYOUT HRESP after the address edge %b %b, after the next %b %b", after_address[1],
                       after_address[0], after_next[1], after_next[0]));
    end
    for (int edge_index = address_edge + 3; edge_index <= release_edge + 3; edge_index++)
      if (bus_state[edge_index] != BUS_OKAY)
        fail($sformatf("HREADYOUT %b HRESP %b after edge %0d, %0d edges before e + 3", bus_state[edge_index][1],
                       bus_state[edge_index][0], edge_index - 1, release_edge + 4 - edge_index));

    // reset values reach the clk side
    settle(settled);
    if (!settled)
      fail("STATE does not read 0 after hresetn");
    if (cfg_step !== STEP_RESET)
      fail($sformatf("the clk side's step is %0d after hresetn, not %0d", cfg_step, STEP_RESET));
    read(ADDR_LMS, data, error);
    if (error || data !== {28'd0, STEP_RESET})
      fail($sformatf("LMS reads 0x%08h after hresetn", data));
    step_written = STEP_RESET;
    end_run();
  endtask

  task automatic cut_case();
    join_t kinds[3];

    begin_case(3);
    kinds = '{JOIN_DIRECT, JOIN_RESET_LATE, JOIN_ACK_LATE};
    foreach (kinds[kind]) begin
      set_join(kinds[kind]);
      for (int early = 0; early <= 1; early++)
        for (int tenths = 2; tenths <= 8; tenths += 2) begin
          cut_run(ADDR_ID, SIZE_BYTE, early, HCLK_PERIOD * tenths / 10);
          cut_run(ADDR_UNMAPPED, SIZE_WORD, early, HCLK_PERIOD * tenths / 10);
        end
    end
    end_case("ERROR response as hresetn falls");
  endtask

  initial begin
    #2_000_000_000;
    $error("regfile_tb: time-out");
    $display("regfile_tb: FAIL");
    $finish;
  end

  initial begin
    logic settled;

    // both resets together, then a quiet bus
    begin_case(0);
    begin_run("start");
    #(RST_LENGTH + RESET_MARGIN);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    checking = 1'b1;
    settle(settled);
    if (!settled) begin
      $error("regfile_tb: STATE does not read 0 after the first reset");
      $display("regfile_tb: FAIL");
      $finish;
    end

    state_case(1, 100, HCLK_PERIOD + CLK_PERIOD / 2, "STATE while rst_n enters a settings transfer");
    clear_case();
    cut_case();
    state_case(4, HCLK_PERIOD + CLK_PERIOD / 2 + 100, 2 * HCLK_PERIOD + CLK_PERIOD,
               "STATE while rst_n enters as the transfer ends");

    $display("regfile_tb: %0d runs, %0d failed, %0d of 4 cases failed, %0d ns simulated", runs, runs_failed,
             cases_failed, $time / 1000);
    if (messages == 0 && runs_failed == 0 && runs > 0)
      $display("regfile_tb: PASS");
    else
      $display("regfile_tb: FAIL");
    $finish;
  end

endmodule
