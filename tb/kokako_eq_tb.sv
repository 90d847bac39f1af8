module kokako_eq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_CONFIG = 256;
  localparam int MAX_OPS = 64;
  localparam int REPORT_LIMIT = 6;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int HRESET_HCLK_CYCLES = 4;
  localparam int HCLK_HALF_PS = 1250;
  localparam int DRIVE_DELAY_PS = 100;
  localparam int TAP_TO_PIN_CYCLES = 7;
  localparam int DECISION_TO_PIN_CYCLES = 3;
  localparam int SYMBOLS_PER_CYCLE = 16;
  localparam int EVEN_PHASE_PS = 312;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_DECISION = 12'h008;
  localparam logic [11:0] ADDR_LMS = 12'h00C;
  localparam logic [11:0] ADDR_ESTIMATOR = 12'h010;
  localparam logic [11:0] ADDR_DETECTOR = 12'h014;
  localparam logic [11:0] ADDR_STATE = 12'h018;
  localparam logic [11:0] ADDR_COUNT_DETECT = 12'h01C;
  localparam logic [11:0] ADDR_COUNT_BUSY = 12'h020;
  localparam logic [11:0] ADDR_COUNT_SEED = 12'h024;
  localparam logic [11:0] ADDR_CLEAR = 12'h028;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h02C;
  localparam logic [23:0] ID_NAME = 24'h4B4551;

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [383:0] adc_data = '0;
  logic mac_burst_window = 1'b0;
  wire [127:0] fec_soft;
  wire fec_valid;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [55:0] scan_in = '0;
  wire [55:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  kokako_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .mac_burst_window(mac_burst_window),
    .fec_soft(fec_soft),
    .fec_valid(fec_valid),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  real period_ns = 0.8889;
  int clk_low_ps = 445;
  int clk_high_ps = 444;
  int hclk_offset_ps = 2;

  // case data
  logic [385:0] stimulus [MAX_CYCLES];
  logic [128:0] expected [MAX_CYCLES];
  logic [128:0] expected_noadapt [MAX_CYCLES];
  logic [31:0] meta [64];
  logic [43:0] config_writes [MAX_CONFIG];
  int num_cycles = 0;
  int first_compared = 0;
  int p_true = 0;
  int meta_strobe_fall = 0;
  logic [31:0] expected_counts [3];
  int first_strobe = -1;
  int program_after = 0;
  int strobe_fall = -1;
  int reset_start = -1;
  int reset_end = -1;
  int config_count = 0;

  // progress
  int cycle = -1;
  bit clk_done = 1'b0;
  bit bus_done = 1'b0;
  bit bus_reset_release = 1'b0;
  bit follow_clk_reset = 1'b0;
  bit clk_reset_request = 1'b0;
  bit even_ratio_request = 1'b0;
  bit even_ratio = 1'b0;
  int failures = 0;
  int mismatches = 0;
  int compared = 0;
  logic [31:0] shadow [11];
  logic [31:0] last_counts [3];

  // pin measurements
  logic previous_valid = 1'b0;
  bit valid_seen [MAX_CYCLES];
  int valid_cycles = 0;
  int valid_rise = -1;
  int valid_fall = -1;
  int first_nonzero = -1;
  int first_update = -1;

  // bus transfers
  logic op_write [MAX_OPS];
  logic [11:0] op_addr [MAX_OPS];
  logic [31:0] op_wdata [MAX_OPS];
  logic [2:0] op_size [MAX_OPS];
  logic [31:0] op_rdata [MAX_OPS];
  logic op_error [MAX_OPS];
  int op_count = 0;
  realtime bus_last_end = -1.0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
  endfunction

  function automatic int slot(input logic [11:0] addr);
    return int'(addr[11:2]);
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] addr);
    case (addr)
      ADDR_CTRL: return 32'h0000_0003;
      ADDR_DECISION: return 32'h000F_FFFF;
      ADDR_LMS: return 32'h0000_000F;
      ADDR_ESTIMATOR: return 32'h0000_FFFF;
      ADDR_DETECTOR: return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit is_setting(input logic [11:0] addr);
    return addr == ADDR_CTRL || addr == ADDR_DECISION || addr == ADDR_LMS
        || addr == ADDR_ESTIMATOR || addr == ADDR_DETECTOR;
  endfunction

  function automatic void reset_shadow();
    foreach (shadow[i])
      shadow[i] = '0;
    shadow[slot(ADDR_CTRL)] = 32'h0000_0001;
    shadow[slot(ADDR_DECISION)] = 32'h0009_0800;
    shadow[slot(ADDR_LMS)] = 32'h0000_0004;
    shadow[slot(ADDR_ESTIMATOR)] = 32'h0000_0100;
    shadow[slot(ADDR_DETECTOR)] = 32'h0000_3060;
  endfunction

  function automatic int count_lines(input string path);
    int fd;
    int lines;
    string text;
    byte first;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0)
        break;
      if (text.len() == 0)
        continue;
      first = text[0];
      if ((first >= "0" && first <= "9") || (first >= "a" && first <= "f") || (first >= "A" && first <= "F"))
        lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  // case files
  task automatic load_case();
    string prefix;
    int lines;
    int index;
    bit terminated;
    prefix = {case_dir, "/", test_name};

    lines = count_lines({prefix, ".meta.hex"});
    if (lines < 7) begin
      fail($sformatf("%s.meta.hex missing or short (%0d words)", prefix, lines));
      return;
    end
    $readmemh({prefix, ".meta.hex"}, meta);
    num_cycles = int'(meta[0]);
    p_true = int'(meta[1]);
    meta_strobe_fall = int'(meta[2]);
    expected_counts[0] = meta[3];
    expected_counts[1] = meta[4];
    expected_counts[2] = meta[5];
    first_compared = int'(meta[6]);
    if (num_cycles < 1 || num_cycles > MAX_CYCLES || first_compared < 0 || first_compared >= num_cycles) begin
      fail($sformatf("meta words out of range: cycles %0d, first compared %0d", num_cycles, first_compared));
      num_cycles = 0;
      return;
    end

    lines = count_lines({prefix, ".stim.hex"});
    if (lines != num_cycles)
      fail($sformatf("%s.stim.hex has %0d lines, meta says %0d", prefix, lines, num_cycles));
    else
      $readmemh({prefix, ".stim.hex"}, stimulus);
    lines = count_lines({prefix, ".expect.hex"});
    if (lines != num_cycles)
      fail($sformatf("%s.expect.hex has %0d lines, meta says %0d", prefix, lines, num_cycles));
    else
      $readmemh({prefix, ".expect.hex"}, expected);
    if (test_name == "workload") begin
      lines = count_lines({case_dir, "/workload.noadapt.hex"});
      if (lines != num_cycles)
        fail($sformatf("workload.noadapt.hex has %0d lines, meta says %0d", lines, num_cycles));
      else
        $readmemh({case_dir, "/workload.noadapt.hex"}, expected_noadapt);
    end

    lines = count_lines({prefix, ".cfg.hex"});
    if (lines < 1 || lines > MAX_CONFIG) begin
      fail($sformatf("%s.cfg.hex missing or too long (%0d lines)", prefix, lines));
    end else begin
      $readmemh({prefix, ".cfg.hex"}, config_writes);
      terminated = 1'b0;
      for (index = 0; index < lines; index++) begin
        if (config_writes[index][43:32] == 12'hFFF) begin
          terminated = 1'b1;
          break;
        end
      end
      config_count = index;
      if (!terminated)
        fail("register writes not terminated by FFF00000000");
    end
    if (failures > 0) begin
      num_cycles = 0;
      return;
    end

    // stimulus landmarks
    index = 0;
    while (index < num_cycles && stimulus[index][385] !== 1'b1)
      index++;
    program_after = index;
    for (int i = program_after; i < num_cycles; i++) begin
      if (first_strobe < 0 && stimulus[i][384] === 1'b1)
        first_strobe = i;
      if (reset_start < 0 && stimulus[i][385] === 1'b0)
        reset_start = i;
      if (reset_start >= 0 && reset_end < 0 && stimulus[i][385] === 1'b1)
        reset_end = i;
    end
    if (first_strobe < 0)
      first_strobe = num_cycles;
    index = 0;
    for (int i = 1; i < num_cycles; i++) begin
      if (stimulus[i][385] !== 1'b1)
        index = i + 1;
    end
    for (int i = (index > 1 ? index : 1); i < num_cycles; i++) begin
      if (stimulus[i - 1][384] === 1'b1 && stimulus[i][384] === 1'b0) begin
        strobe_fall = i;
        break;
      end
    end
  endtask

  // clocks
  // On request clk moves to exactly half the hclk period, its rising edges
  // held 937 ps and 2187 ps after each rising hclk edge so that none coincide.
  task automatic run_clk();
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
      if (even_ratio_request && !even_ratio) begin
        @(posedge hclk);
        #(EVEN_PHASE_PS * 1ps);
        clk_low_ps = HCLK_HALF_PS / 2;
        clk_high_ps = HCLK_HALF_PS / 2;
        even_ratio = 1'b1;
      end
    end
  endtask

  task automatic run_hclk();
    #(hclk_offset_ps * 1ps);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_PS * 1ps);
      hclk = 1'b0;
      #(HCLK_HALF_PS * 1ps);
    end
  endtask

  // hresetn changes on falling hclk edges only, so the first rising edge with it high is exact
  task automatic drive_hresetn();
    #(1ps);
    hresetn = 1'b0;
    forever begin
      @(negedge hclk);
      hresetn = bus_reset_release && (!follow_clk_reset || rst_n);
    end
  endtask

  task automatic watchdog();
    realtime limit;
    limit = (10.0 * num_cycles + 20000.0) * clk_low_ps * 2.0 * 1ps;
    #(limit);
    $display("FAIL watchdog expired at cycle %0d", cycle);
    $error("BENCH FAIL");
    $finish;
  endtask

  // clk side: stimulus, comparison and pin measurements
  task automatic apply_line(input int index);
    rst_n = stimulus[index][385];
    mac_burst_window = stimulus[index][384];
    adc_data = stimulus[index][383:0];
  endtask

  task automatic check_cycle(input int index);
    logic [128:0] outputs;
    outputs = {fec_valid, fec_soft};
    if (index < first_compared)
      return;
    compared++;
    if (outputs !== expected[index]) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("MISMATCH cycle %0d expected %h got %h", index, expected[index], outputs);
    end

    if (fec_valid === 1'b1)
      valid_cycles++;
    valid_seen[index] = fec_valid === 1'b1;
    if (index > first_compared) begin
      if (valid_rise < 0 && previous_valid === 1'b0 && fec_valid === 1'b1)
        valid_rise = index;
      if (valid_fall < 0 && strobe_fall >= 0 && index > strobe_fall && previous_valid === 1'b1 && fec_valid === 1'b0)
        valid_fall = index;
    end
    if (first_nonzero < 0 && fec_soft !== '0)
      first_nonzero = index;
    if (test_name == "workload" && first_update < 0 && fec_soft !== expected_noadapt[index][127:0])
      first_update = index;
    previous_valid = fec_valid;
  endtask

  // Both resets fall just after time 0, so that registers with an asynchronous reset see an edge.
  // A stimulus that opens with its own reset replaces the reset before line 0.
  task automatic clk_side();
    #(1ps);
    rst_n = 1'b0;
    if (stimulus[0][385] !== 1'b0) begin
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      @(negedge clk);
    end
    apply_line(0);
    bus_reset_release = 1'b1;
    for (int i = 0; i < num_cycles; i++) begin
      @(posedge clk);
      cycle = i;
      @(negedge clk);
      check_cycle(i);
      if (i + 1 < num_cycles) begin
        apply_line(i + 1);
      end else begin
        mac_burst_window = 1'b0;
        adc_data = '0;
      end
    end
    follow_clk_reset = 1'b0;
    clk_done = 1'b1;

    // later clk resets on request, at the minimum length
    forever begin
      @(negedge clk);
      cycle++;
      if (clk_reset_request) begin
        rst_n = 1'b0;
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        cycle += RESET_CLK_CYCLES;
        clk_reset_request = 1'b0;
      end
    end
  endtask

  // AHB-Lite master
  task automatic bus_clear();
    op_count = 0;
  endtask

  task automatic bus_add(input logic write, input logic [11:0] addr, input logic [31:0] data = '0,
                         input logic [2:0] size = SIZE_WORD);
    op_write[op_count] = write;
    op_addr[op_count] = addr;
    op_wdata[op_count] = data;
    op_size[op_count] = size;
    op_rdata[op_count] = 'x;
    op_error[op_count] = 1'bx;
    op_count++;
  endtask

  task automatic drive_address(input int index);
    ahb_hsel = 1'b1;
    ahb_htrans = index > 0 ? 2'b11 : 2'b10;
    ahb_haddr = op_addr[index];
    ahb_hwrite = op_write[index];
    ahb_hsize = op_size[index];
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // Bus inputs change a little after the rising edge and outputs are sampled a little before it,
  // because a simulator may resume this process at the edge on either side of the slave's update.
  task automatic hclk_rise();
    @(posedge hclk);
    #(DRIVE_DELAY_PS * 1ps);
  endtask

  task automatic bus_edge(output logic ready, output logic response, output logic [31:0] read_data);
    @(negedge hclk);
    #((HCLK_HALF_PS - DRIVE_DELAY_PS) * 1ps);
    ready = ahb_hreadyout;
    response = ahb_hresp;
    read_data = ahb_hrdata;
    hclk_rise();
  endtask

  // Transfers are pipelined, and one that follows an ERROR is kept rather than cancelled.
  // The first address phase is driven at once, so the caller must stand just after a rising edge.
  task automatic bus_run();
    int next;
    int address;
    int data;
    int done;
    int waits;
    bit error_first;
    logic ready;
    logic response;
    logic [31:0] read_data;
    next = 0;
    address = -1;
    data = -1;
    done = 0;
    waits = 0;
    error_first = 1'b0;
    if (op_count > 0) begin
      drive_address(0);
      address = 0;
      next = 1;
    end
    while (done < op_count) begin
      bus_edge(ready, response, read_data);
      if (data >= 0) begin
        if (ready === 1'b0) begin
          waits++;
          if (response === 1'b1) begin
            if (error_first)
              fail($sformatf("ERROR first cycle repeated at 0x%03h", op_addr[data]));
            error_first = 1'b1;
          end else if (response !== 1'b0) begin
            fail($sformatf("ahb_hresp unknown in a wait state at 0x%03h", op_addr[data]));
          end else if (error_first) begin
            fail($sformatf("ERROR first cycle followed by a wait state at 0x%03h", op_addr[data]));
          end
          if (waits > 32) begin
            fail($sformatf("transfer at 0x%03h never completes", op_addr[data]));
            drive_idle();
            bus_last_end = $realtime;
            return;
          end
          continue;
        end
        if (ready !== 1'b1 || (response !== 1'b0 && response !== 1'b1))
          fail($sformatf("ahb_hreadyout or ahb_hresp unknown at 0x%03h", op_addr[data]));
        if (response === 1'b1 && !error_first)
          fail($sformatf("one-cycle ERROR response at 0x%03h", op_addr[data]));
        if (response !== 1'b1 && error_first)
          fail($sformatf("ERROR response without its second cycle at 0x%03h", op_addr[data]));
        op_rdata[data] = read_data;
        op_error[data] = response === 1'b1;
        done++;
        data = -1;
        waits = 0;
        error_first = 1'b0;
      end else if (ready !== 1'b1 || response !== 1'b0) begin
        fail("slave not ready or not OKAY with no transfer in its data phase");
      end
      if (address >= 0) begin
        data = address;
        address = -1;
        ahb_hwdata = op_write[data] ? op_wdata[data] : 32'hA5A5_5A5A;
      end
      if (next < op_count) begin
        drive_address(next);
        address = next;
        next++;
      end else begin
        drive_idle();
      end
    end
    bus_last_end = $realtime;
  endtask

  task automatic bus_start();
    if ($realtime != bus_last_end)
      hclk_rise();
    bus_run();
  endtask

  function automatic void check_ok(input int index, input string what);
    if (op_error[index] !== 1'b0)
      fail($sformatf("%s: ERROR response at 0x%03h", what, op_addr[index]));
  endfunction

  function automatic void check_read(input int index, input logic [31:0] value, input string what);
    if (op_error[index] !== 1'b0)
      fail($sformatf("%s: ERROR response reading 0x%03h", what, op_addr[index]));
    else if (op_rdata[index] !== value)
      fail($sformatf("%s: 0x%03h reads %h, expected %h", what, op_addr[index], op_rdata[index], value));
  endfunction

  function automatic void check_id(input int index, input string what);
    if (op_error[index] !== 1'b0)
      fail($sformatf("%s: ID answers ERROR", what));
    else if (op_rdata[index][31:8] !== ID_NAME || op_rdata[index][7:4] !== 4'd0
             || op_rdata[index][3:0] < 4'd3 || op_rdata[index][3:0] > 4'd5)
      fail($sformatf("%s: ID reads %h", what, op_rdata[index]));
  endfunction

  function automatic void check_state(input int index, input string what);
    if (op_error[index] !== 1'b0)
      fail($sformatf("%s: STATE answers ERROR", what));
    else if ($isunknown(op_rdata[index][1:0]) || op_rdata[index][31:2] !== '0)
      fail($sformatf("%s: STATE reads %h", what, op_rdata[index]));
  endfunction

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    bus_clear();
    bus_add(1'b0, addr);
    bus_start();
    check_read(0, value, what);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] value, input string what);
    bus_clear();
    bus_add(1'b1, addr, value);
    bus_start();
    check_ok(0, what);
    if (is_setting(addr))
      shadow[slot(addr)] = value & field_mask(addr);
  endtask

  task automatic read_settings(input string what);
    bus_clear();
    bus_add(1'b0, ADDR_CTRL);
    bus_add(1'b0, ADDR_DECISION);
    bus_add(1'b0, ADDR_LMS);
    bus_add(1'b0, ADDR_ESTIMATOR);
    bus_add(1'b0, ADDR_DETECTOR);
    bus_add(1'b0, ADDR_CLEAR);
    bus_start();
    for (int i = 0; i < 6; i++)
      check_read(i, shadow[slot(op_addr[i])], what);
  endtask

  task automatic read_counts(output logic [31:0] counts [3], input string what);
    bus_clear();
    bus_add(1'b0, ADDR_COUNT_DETECT);
    bus_add(1'b0, ADDR_COUNT_BUSY);
    bus_add(1'b0, ADDR_COUNT_SEED);
    bus_start();
    for (int i = 0; i < 3; i++) begin
      check_ok(i, what);
      counts[i] = op_rdata[i];
    end
  endtask

  task automatic expect_counts(input logic [31:0] value [3], input string what);
    logic [31:0] counts [3];
    read_counts(counts, what);
    if (counts[0] !== value[0] || counts[1] !== value[1] || counts[2] !== value[2])
      fail($sformatf("%s: COUNT_DETECT/BUSY/SEED read %0d/%0d/%0d, expected %0d/%0d/%0d", what,
                     counts[0], counts[1], counts[2], value[0], value[1], value[2]));
  endtask

  // poll STATE until the bit reads the value; returns the number of reads
  task automatic poll_state(input int position, input logic value, input int limit, input string what,
                            output int polls);
    polls = 0;
    forever begin
      bus_clear();
      bus_add(1'b0, ADDR_STATE);
      bus_start();
      polls++;
      check_state(0, what);
      if (op_error[0] === 1'b0 && op_rdata[0][position] === value)
        return;
      if (polls >= limit) begin
        fail($sformatf("%s: STATE bit %0d stays %b", what, position, ~value));
        return;
      end
    end
  endtask

  // Accesses start at the first accepted address phase, edge e + 3 after hresetn rises at edge e.
  task automatic after_hresetn();
    if (hresetn !== 1'b1)
      @(posedge hresetn);
    repeat (3) hclk_rise();
  endtask

  // First two transfers after hresetn. Crossing registers answer ERROR at e + 3 and e + 4, while
  // the clk reset state is sampled again. An ERROR at e + 3 holds the next address phase until
  // e + 5, so one probe hits e + 3 and the other e + 4 behind an ID read. Later reads of the
  // settings show that the refused write changed nothing.
  task automatic add_reset_probe(input int variant);
    logic [11:0] target;
    target = variant[1] ? ADDR_DECISION : ADDR_CTRL;
    if (variant[0])
      bus_add(1'b0, ADDR_ID);
    if (variant[2])
      bus_add(1'b0, variant[1] ? ADDR_COUNT_SEED : ADDR_COUNT_DETECT);
    else
      bus_add(1'b1, target, ~shadow[slot(target)] & field_mask(target));
    if (!variant[0])
      bus_add(1'b0, ADDR_ID);
  endtask

  function automatic void check_reset_probe(input int variant, input string what);
    int probe;
    probe = variant[0] ? 1 : 0;
    check_id(1 - probe, what);
    if (op_error[probe] !== 1'b1)
      fail($sformatf("%s: %s 0x%03h at edge e + %0d after hresetn answers OKAY", what,
                     op_write[probe] ? "write to" : "read of", op_addr[probe], 3 + probe));
  endfunction

  // start of every run
  task automatic bus_program();
    int polls;
    logic [31:0] zero_counts [3];
    zero_counts = '{default: '0};
    reset_shadow();
    wait (bus_reset_release);
    if (program_after > 0)
      wait (cycle >= program_after);
    after_hresetn();
    bus_clear();
    add_reset_probe(3);
    bus_add(1'b0, ADDR_STATE);
    bus_run();
    check_reset_probe(3, "first accesses after reset");
    check_state(2, "first access after reset");
    poll_state(0, 1'b0, 100, "clk logic out of reset", polls);
    poll_state(1, 1'b0, 100, "reset values sent", polls);
    read_settings("reset values");

    // case settings, each written first as its complement, so the expected outputs need the last
    // value written to reach the clk logic
    bus_clear();
    bus_add(1'b1, ADDR_DECISION, ~shadow[slot(ADDR_DECISION)] & field_mask(ADDR_DECISION));
    bus_add(1'b1, ADDR_DECISION, shadow[slot(ADDR_DECISION)]);
    for (int i = 0; i < config_count; i++) begin
      if (is_setting(config_writes[i][43:32]))
        bus_add(1'b1, config_writes[i][43:32], ~config_writes[i][31:0] & field_mask(config_writes[i][43:32]));
      bus_add(1'b1, config_writes[i][43:32], config_writes[i][31:0]);
      if (op_count >= MAX_OPS - 1) begin
        bus_start();
        for (int j = 0; j < op_count; j++)
          check_ok(j, "case setting");
        bus_clear();
      end
    end
    if (op_count > 0) begin
      bus_start();
      for (int j = 0; j < op_count; j++)
        check_ok(j, "case setting");
    end
    for (int i = 0; i < config_count; i++) begin
      if (is_setting(config_writes[i][43:32]))
        shadow[slot(config_writes[i][43:32])] = config_writes[i][31:0] & field_mask(config_writes[i][43:32]);
    end
    read_settings("case settings read back");
    poll_state(1, 1'b0, 100, "case settings sent", polls);
    repeat (4) hclk_rise();
    $display("NOTE settings in effect from cycle %0d, first burst window at %0d", cycle, first_strobe);
    if (cycle >= first_strobe)
      fail($sformatf("settings reached the clk logic at cycle %0d, after the first burst window at %0d",
                     cycle, first_strobe));

    // error responses, which must change no setting
    bus_clear();
    bus_add(1'b0, ADDR_UNMAPPED);
    bus_add(1'b1, ADDR_UNMAPPED, 32'hFFFF_FFFF);
    bus_add(1'b0, ADDR_CTRL, '0, SIZE_BYTE);
    bus_add(1'b1, ADDR_CTRL, ~shadow[slot(ADDR_CTRL)], SIZE_HALF);
    bus_add(1'b1, ADDR_LMS, ~shadow[slot(ADDR_LMS)], SIZE_BYTE);
    bus_add(1'b0, ADDR_ID);
    bus_add(1'b0, 12'hFFC);
    bus_add(1'b0, ADDR_STATE);
    bus_add(1'b0, ADDR_CTRL | 12'h002);
    bus_start();
    for (int i = 0; i < 5; i++) begin
      if (op_error[i] !== 1'b1)
        fail($sformatf("access %0d (0x%03h, size %0d) not answered with ERROR", i, op_addr[i], op_size[i]));
    end
    check_id(5, "ID between errors");
    if (op_error[6] !== 1'b1)
      fail("read at 0xFFC not answered with ERROR");
    check_state(7, "STATE after errors");
    check_read(8, shadow[slot(ADDR_CTRL)], "byte address bits 1:0 ignored");
    read_settings("settings after ERROR writes");

    // counters from reset, while no burst can have been detected
    repeat (12) hclk_rise();
    if (cycle + 40 < first_strobe)
      expect_counts(zero_counts, "counters after reset");
  endtask

  // STATE, crossing access, STATE: the access must fail when both STATE reads show reset and pass
  // when neither does; a change in between allows either answer
  function automatic void check_bracket(input int state_first, input int access, input int state_last, input string what,
                                        inout int errors_seen);
    logic in_before;
    logic in_after;
    in_before = op_rdata[state_first][0];
    in_after = op_rdata[state_last][0];
    if (op_error[access] === 1'b1)
      errors_seen++;
    if (in_before === 1'b1 && in_after === 1'b1 && op_error[access] !== 1'b1)
      fail($sformatf("%s: 0x%03h answers OKAY while the clk logic is in reset", what, op_addr[access]));
    if (in_before === 1'b0 && in_after === 1'b0 && op_error[access] !== 1'b0)
      fail($sformatf("%s: 0x%03h answers ERROR with the clk logic running", what, op_addr[access]));
    if (!op_write[access] && op_error[access] === 1'b0 && op_rdata[access] !== shadow[slot(op_addr[access])])
      fail($sformatf("%s: 0x%03h reads %h, expected %h", what, op_addr[access], op_rdata[access],
                     shadow[slot(op_addr[access])]));
  endfunction

  task automatic clk_reset_checks();
    int errors_seen;
    int polls;
    bit seen;
    bit pin_low;
    logic [31:0] junk;
    errors_seen = 0;
    if (reset_start < 0 || reset_end < 0) begin
      fail("stimulus has no clk reset after the start");
      return;
    end
    wait (cycle >= reset_start - 24);

    // entry
    seen = 1'b0;
    for (int round = 0; round < 80 && !seen; round++) begin
      bus_clear();
      bus_add(1'b0, ADDR_STATE);
      bus_add(1'b0, ADDR_CTRL);
      bus_add(1'b0, ADDR_STATE);
      bus_start();
      check_state(0, "STATE around clk reset");
      check_state(2, "STATE around clk reset");
      check_bracket(0, 1, 2, "entering clk reset", errors_seen);
      seen = op_rdata[2][0] === 1'b1;
    end
    if (!seen) begin
      fail("STATE never shows the clk logic in reset");
      return;
    end

    // during: an ERROR write must change nothing
    pin_low = rst_n === 1'b0;
    junk = ~shadow[slot(ADDR_DECISION)] & field_mask(ADDR_DECISION);
    bus_clear();
    bus_add(1'b1, ADDR_DECISION, junk);
    bus_add(1'b0, ADDR_STATE);
    bus_add(1'b0, ADDR_CTRL);
    bus_add(1'b0, ADDR_STATE);
    bus_add(1'b0, ADDR_ID);
    bus_add(1'b0, ADDR_STATE);
    bus_start();
    check_state(1, "STATE in clk reset");
    check_state(3, "STATE in clk reset");
    check_state(5, "STATE in clk reset");
    check_id(4, "ID in clk reset");
    if ((pin_low || op_rdata[1][0] === 1'b1) && op_error[0] !== 1'b1)
      fail("write to DECISION answers OKAY while the clk logic is in reset");
    if (op_error[0] === 1'b1)
      errors_seen++;
    check_bracket(1, 2, 3, "in clk reset", errors_seen);
    if (op_error[0] === 1'b0)
      write_ok(ADDR_DECISION, shadow[slot(ADDR_DECISION)], "DECISION restored");
    if (errors_seen == 0)
      fail("no crossing access answered ERROR during the clk reset");

    // exit: the access right after the first STATE that shows it must work
    seen = 1'b0;
    for (int round = 0; round < 80 && !seen; round++) begin
      bus_clear();
      bus_add(1'b0, ADDR_STATE);
      bus_add(1'b0, ADDR_CTRL);
      bus_add(1'b0, ADDR_STATE);
      bus_add(1'b0, ADDR_CTRL);
      bus_add(1'b0, ADDR_STATE);
      bus_start();
      for (int i = 0; i < 5; i += 2)
        check_state(i, "STATE leaving clk reset");
      check_bracket(0, 1, 2, "leaving clk reset", errors_seen);
      check_bracket(2, 3, 4, "leaving clk reset", errors_seen);
      for (int i = 0; i < 4 && !seen; i += 2) begin
        if (op_rdata[i][0] === 1'b0) begin
          seen = 1'b1;
          if (op_error[i + 1] !== 1'b0)
            fail("first access after the clk logic leaves reset answers ERROR");
        end
      end
    end
    if (!seen) begin
      fail("STATE never shows the clk logic leaving reset");
      return;
    end
    poll_state(1, 1'b0, 100, "settings resent after clk reset", polls);
    read_settings("settings after clk reset");
    $display("NOTE clk reset: %0d crossing accesses answered ERROR", errors_seen);
  endtask

  task automatic hclk_reset_pulse();
    int pulse_cycle;
    int strobe_rise;
    logic ready;
    logic response;
    logic [31:0] read_data;
    strobe_rise = first_strobe;
    pulse_cycle = strobe_fall > strobe_rise ? (strobe_rise + strobe_fall) / 2 : num_cycles / 2;
    wait (cycle >= pulse_cycle);

    // low at edges s to s + 3, high from e = s + 4; junk address phases at e - 1 to e + 2
    hclk_rise();
    bus_reset_release = 1'b0;
    hclk_rise();
    hclk_rise();
    hclk_rise();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = SIZE_WORD;
    ahb_haddr = ADDR_CTRL;
    bus_edge(ready, response, read_data);
    if (ready !== 1'b1 || response !== 1'b0)
      fail("slave not ready and OKAY during hresetn");
    bus_reset_release = 1'b1;
    ahb_hwdata = 32'h0000_0002;
    ahb_haddr = ADDR_LMS;
    bus_edge(ready, response, read_data);
    if (ready !== 1'b1 || response !== 1'b0)
      fail("slave not ready and OKAY at the end of hresetn");
    ahb_hwdata = 32'h0000_000B;
    ahb_haddr = ADDR_ESTIMATOR;
    bus_edge(ready, response, read_data);
    if (ready !== 1'b1 || response !== 1'b0)
      fail("slave not ready and OKAY after hresetn");
    ahb_hwdata = 32'h0000_1234;
    ahb_haddr = ADDR_DETECTOR;
    bus_edge(ready, response, read_data);
    if (ready !== 1'b1 || response !== 1'b0)
      fail("slave not ready and OKAY after hresetn");
    ahb_hwdata = 32'h0000_2222;

    reset_shadow();
    bus_clear();
    add_reset_probe(0);
    bus_add(1'b0, ADDR_CTRL);
    bus_add(1'b0, ADDR_DECISION);
    bus_add(1'b0, ADDR_LMS);
    bus_add(1'b0, ADDR_ESTIMATOR);
    bus_add(1'b0, ADDR_DETECTOR);
    bus_add(1'b0, ADDR_CLEAR);
    bus_add(1'b0, ADDR_STATE);
    bus_run();
    check_reset_probe(0, "first accesses after hresetn");
    for (int i = 2; i < 8; i++)
      check_read(i, shadow[slot(op_addr[i])], "access after hresetn");
    check_state(8, "access after hresetn");
    if (op_error[8] === 1'b0 && op_rdata[8][0] !== 1'b0)
      fail("STATE shows the clk logic in reset after hresetn alone");
  endtask

  task automatic both_reset_checks();
    int polls;
    if (reset_start < 0) begin
      fail("stimulus has no reset after the start");
      return;
    end
    if (cycle >= reset_start) begin
      fail("settings still being programmed when the reset starts");
      return;
    end
    wait (hresetn === 1'b0);
    after_hresetn();
    reset_shadow();
    bus_clear();
    add_reset_probe(2);
    bus_add(1'b0, ADDR_STATE);
    bus_run();
    check_reset_probe(2, "first accesses after both resets");
    check_state(2, "first access after both resets");
    poll_state(0, 1'b0, 100, "clk logic out of reset after both resets", polls);
    read_settings("settings after both resets");
    poll_state(1, 1'b0, 100, "reset values sent after both resets", polls);
  endtask

  // each reset asserted in each hclk cycle of a settings transfer, after the traffic
  task automatic transfer_reset_loop();
    int length;
    int polls;
    logic [31:0] value;
    logic [31:0] zero_counts [3];
    zero_counts = '{default: '0};

    bus_clear();
    bus_add(1'b1, ADDR_ESTIMATOR, 32'h0000_0150);
    for (int i = 0; i < 24; i++)
      bus_add(1'b0, ADDR_STATE);
    bus_start();
    check_ok(0, "transfer length");
    shadow[slot(ADDR_ESTIMATOR)] = 32'h0000_0150;
    length = -1;
    for (int i = 1; i < op_count; i++) begin
      check_state(i, "transfer length");
      if (length < 0 && op_rdata[i][1] === 1'b1)
        length = 0;
      if (length == 0 && op_rdata[i][1] === 1'b0) begin
        length = i;
        break;
      end
    end
    if (length < 1 || op_rdata[1][1] !== 1'b1 && op_rdata[2][1] !== 1'b1) begin
      fail($sformatf("settings transfer: pending bit not seen set then clear (length %0d)", length));
      return;
    end
    $display("NOTE settings transfer takes %0d hclk cycles", length);

    for (int k = 0; k <= length; k++) begin
      value = 32'h0000_0200 + k;
      write_ok(ADDR_ESTIMATOR, value, "write before hresetn");
      repeat (k) hclk_rise();
      bus_reset_release = 1'b0;
      repeat (HRESET_HCLK_CYCLES) hclk_rise();
      bus_reset_release = 1'b1;
      after_hresetn();
      reset_shadow();
      bus_clear();
      add_reset_probe(k % 8);
      bus_add(1'b0, ADDR_ESTIMATOR);
      bus_add(1'b0, ADDR_CTRL);
      bus_add(1'b0, ADDR_DECISION);
      bus_add(1'b0, ADDR_LMS);
      bus_add(1'b0, ADDR_DETECTOR);
      bus_add(1'b0, ADDR_STATE);
      bus_run();
      check_reset_probe(k % 8, $sformatf("first accesses, hresetn %0d cycles into a transfer", k));
      for (int i = 2; i < 7; i++)
        check_read(i, shadow[slot(op_addr[i])], $sformatf("hresetn %0d cycles into a transfer", k));
      check_state(7, "STATE after hresetn");
      poll_state(1, 1'b0, 100, $sformatf("reset values sent, hresetn at %0d", k), polls);
      repeat (12) hclk_rise();
      expect_counts(last_counts, $sformatf("counters kept over hresetn at %0d", k));
      value = 32'h0000_0300 + k;
      write_ok(ADDR_ESTIMATOR, value, "write after hresetn");
      poll_state(1, 1'b0, 100, $sformatf("write reaches clk after hresetn at %0d", k), polls);
      read_settings($sformatf("settings after hresetn at %0d", k));
    end

    for (int k = 0; k <= length; k++) begin
      value = 32'h0000_0400 + k;
      write_ok(ADDR_ESTIMATOR, value, "write before rst_n");
      repeat (k) hclk_rise();
      clk_reset_request = 1'b1;
      wait (clk_reset_request == 1'b0);
      hclk_rise();
      poll_state(0, 1'b0, 100, $sformatf("clk logic out of reset, rst_n at %0d", k), polls);
      poll_state(1, 1'b0, 100, $sformatf("settings resent, rst_n at %0d", k), polls);
      read_settings($sformatf("settings kept over rst_n at %0d", k));
      repeat (12) hclk_rise();
      expect_counts(zero_counts, $sformatf("counters after rst_n at %0d", k));
      value = 32'h0000_0500 + k;
      write_ok(ADDR_ESTIMATOR, value, "write after rst_n");
      poll_state(1, 1'b0, 100, $sformatf("write reaches clk after rst_n at %0d", k), polls);
      read_settings($sformatf("settings after rst_n at %0d", k));
    end
  endtask

  // a write of 0 to CLEAR leaves the counters, a write of 1 clears them
  task automatic clear_counters();
    int polls;
    logic [31:0] zero_counts [3];
    zero_counts = '{default: '0};
    read_counts(last_counts, "counters before CLEAR");
    write_ok(ADDR_CLEAR, 32'h0000_0000, "CLEAR with 0");
    poll_state(1, 1'b0, 100, "CLEAR with 0 sent", polls);
    repeat (12) hclk_rise();
    expect_counts(last_counts, "counters after CLEAR with 0");
    back_to_back(ADDR_CLEAR, 32'hFFFF_FFFF, ADDR_ESTIMATOR, shadow[slot(ADDR_ESTIMATOR)] ^ 32'h0000_0111,
                 "CLEAR with 1, then ESTIMATOR");
    repeat (12) hclk_rise();
    expect_counts(zero_counts, "counters after CLEAR with 1");
    read_expect(ADDR_CLEAR, 32'h0, "CLEAR reads zero");
  endtask

  // Back-to-back writes, then STATE in every cycle. The pending bit, once clear, must stay clear,
  // since the second write rides on a transfer that starts only when the first one is acknowledged.
  task automatic back_to_back(input logic [11:0] first_addr, input logic [31:0] first_data,
                              input logic [11:0] second_addr, input logic [31:0] second_data,
                              input string what);
    int polls;
    int clear_at;
    bus_clear();
    bus_add(1'b1, first_addr, first_data);
    bus_add(1'b1, second_addr, second_data);
    for (int i = 0; i < 40; i++)
      bus_add(1'b0, ADDR_STATE);
    bus_start();
    check_ok(0, what);
    check_ok(1, what);
    for (int i = 0; i < 2; i++) begin
      if (is_setting(op_addr[i]))
        shadow[slot(op_addr[i])] = op_wdata[i] & field_mask(op_addr[i]);
    end
    clear_at = -1;
    for (int i = 2; i < op_count; i++) begin
      check_state(i, what);
      if (clear_at < 0 && op_rdata[i][1] === 1'b0)
        clear_at = i;
      if (clear_at >= 0 && op_rdata[i][1] !== 1'b0) begin
        fail($sformatf("%s: STATE pending bit set again %0d cycles after it cleared", what, i - clear_at));
        break;
      end
    end
    poll_state(1, 1'b0, 100, what, polls);
    read_settings(what);
  endtask

  task automatic back_to_back_checks();
    logic [31:0] decision;
    logic [31:0] other;
    decision = shadow[slot(ADDR_DECISION)];
    other = decision ^ 32'h0003_0401;
    back_to_back(ADDR_DECISION, other, ADDR_DECISION, decision, "two DECISION writes");
    back_to_back(ADDR_CTRL, shadow[slot(ADDR_CTRL)] ^ 32'h2, ADDR_LMS, shadow[slot(ADDR_LMS)] ^ 32'h5,
                 "CTRL and LMS writes");
  endtask

  task automatic bus_side();
    bus_program();
    if (test_name == "clk_reset")
      clk_reset_checks();
    if (test_name == "hclk_reset")
      hclk_reset_pulse();
    if (test_name == "both_resets")
      both_reset_checks();

    // counters once the last snapshot has crossed
    wait (clk_done);
    repeat (30) hclk_rise();
    expect_counts(expected_counts, "counters at the end");
    read_counts(last_counts, "counters at the end");

    if (test_name == "both_resets")
      transfer_reset_loop();

    // A status request that toggled on every clk edge would look constant
    // to hclk at this ratio, so the snapshot must keep following CLEAR.
    even_ratio_request = 1'b1;
    wait (even_ratio);
    repeat (4) hclk_rise();
    $display("NOTE clk period %0d ps from %0t", clk_low_ps + clk_high_ps, $realtime);
    clear_counters();
    back_to_back_checks();
    bus_done = 1'b1;
  endtask

  // figures of the workload, measured at the pins
  task automatic report_figures();
    int seed_latency;
    int update_latency;
    int sample_latency;
    int rise;
    int first;
    int delivered;
    int owed;
    if (valid_cycles == 0 || valid_fall < 0 || strobe_fall < 0 || first_nonzero < 0 || first_update < 0
        || valid_rise < 0) begin
      fail($sformatf("figures not measurable: valid %0d, window fall %0d, valid fall %0d, nonzero %0d, update %0d",
                     valid_cycles, strobe_fall, valid_fall, first_nonzero, first_update));
      return;
    end
    if (strobe_fall != meta_strobe_fall)
      fail($sformatf("first window fall at cycle %0d, meta says %0d", strobe_fall, meta_strobe_fall));
    sample_latency = valid_fall - strobe_fall;

    // throughput: for each burst window whose output lies in the run, the output cycles from its
    // first valid one to the one that carries its last input cycle are owed a full output each
    delivered = 0;
    owed = 0;
    for (int i = 1; i < num_cycles; i++) begin
      if (stimulus[i - 1][384] === 1'b1 && stimulus[i][384] === 1'b0 && i + sample_latency <= num_cycles) begin
        rise = i - 1;
        while (rise > 0 && stimulus[rise - 1][384] === 1'b1)
          rise--;
        first = -1;
        for (int o = rise + sample_latency; o < i + sample_latency; o++) begin
          if (valid_seen[o]) begin
            if (first < 0)
              first = o;
            delivered++;
          end
        end
        if (first >= 0)
          owed += i + sample_latency - first;
      end
    end
    if (owed == 0) begin
      fail("throughput not measurable: no burst window delivered a valid output");
      return;
    end
    if ((SYMBOLS_PER_CYCLE * delivered) % owed == 0)
      $display("FIGURE symbols_per_cycle %0d", (SYMBOLS_PER_CYCLE * delivered) / owed);
    else
      $display("FIGURE symbols_per_cycle %0.3f", real'(SYMBOLS_PER_CYCLE * delivered) / owed);
    $display("NOTE throughput over %0d owed output cycles, %0d delivered", owed, delivered);
    $display("FIGURE sample_latency_cycles %0d", sample_latency);
    seed_latency = first_nonzero - TAP_TO_PIN_CYCLES - p_true;
    $display("FIGURE seed_latency_cycles %0d", seed_latency);
    update_latency = first_update - TAP_TO_PIN_CYCLES - (valid_rise - DECISION_TO_PIN_CYCLES);
    $display("FIGURE update_latency_cycles %0d", update_latency);
  endtask

  initial begin
    int hash;
    reset_shadow();
    last_counts = '{default: '0};
    expected_counts = '{default: '0};
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("FAIL no +test=NAME given");
      $error("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    hash = seed * 7919;
    for (int i = 0; i < test_name.len(); i++)
      hash = hash * 31 + int'(test_name[i]);
    hash = hash & 32'h7FFF_FFFF;
    hclk_offset_ps = 2 + hash % (2 * HCLK_HALF_PS - 2);
    $display("NOTE test %s, clk %0d ps, hclk %0d ps from %0d ps", test_name, clk_low_ps + clk_high_ps,
             2 * HCLK_HALF_PS, hclk_offset_ps);

    load_case();
    if (num_cycles == 0) begin
      $error("BENCH FAIL");
      $finish;
    end
    follow_clk_reset = test_name == "both_resets";

    fork
      run_clk();
      run_hclk();
      drive_hresetn();
      watchdog();
      clk_side();
      bus_side();
    join_none
    wait (clk_done && bus_done);

    if (test_name == "workload")
      report_figures();
    $display("NOTE %0d cycles compared, %0d mismatches, %0d valid", compared, mismatches, valid_cycles);
    if (mismatches > 0)
      fail($sformatf("%0d output cycles differ from the reference", mismatches));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
