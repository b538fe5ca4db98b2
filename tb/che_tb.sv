// Self-checking top-level testbench of che; runs are chosen by +test=NAME
`timescale 1ns/1ps

module che_tb;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] CONFIG = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] TRACKER_LATENCY = 12'h010;
  localparam logic [11:0] SYMBOL_COUNT = 12'h014;
  localparam logic [11:0] MEM_ADDR = 12'h020;
  localparam logic [11:0] MEM_CMD = 12'h024;
  localparam logic [11:0] MEM_WDATA = 12'h040;
  localparam logic [11:0] MEM_RDATA = 12'h060;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int INIT_BUSY = 1;
  localparam int CMD_BUSY = 2;
  localparam int CFG_BUSY = 3;
  localparam int CMD_DONE = 8;
  localparam int CMD_FAILED = 9;
  localparam int START_DROPPED = 10;
  localparam int START_REJECTED = 11;
  localparam int PILOT_ERROR = 12;
  localparam int TAG_ERROR = 13;
  localparam int CORE_RESET = 14;
  localparam logic [31:0] STICKY = 32'h7F00;

  // memories as MEM_ADDR numbers them
  localparam int MEM_BASIS = 0;
  localparam int MEM_COV = 1;
  localparam int MEM_TRACKER = 2;
  localparam int MEM_TAPS = 3;

  // segment flags of info.hex
  localparam int FLAG_INIT = 0;
  localparam int FLAG_TAPS = 1;
  localparam int FLAG_CONFIG = 2;
  localparam int FLAG_READ_STATE = 3;
  localparam int FLAG_READ_TAPS = 4;
  localparam int FLAG_CONFIG_MID = 5;
  localparam int FLAG_LATE_TAP = 6;
  localparam int FLAG_EARLY_TAP = 7;
  localparam int FLAG_LATE_READ = 8;
  localparam int FLAG_READ_LS = 9;
  localparam int FLAG_EITHER = 16;
  localparam int FLAG_WRITE_STATE = 17;

  // start operations of starts.hex
  localparam int OP_START = 0;
  localparam int OP_START_DISABLED = 1;
  localparam int OP_START_NEXT = 2;
  localparam int OP_START_AT_PILOT = 3;
  localparam int OP_START_AT_ESTIMATE = 4;

  localparam int MAX_PILOTS = 16384;
  localparam int MAX_ESTIMATES = 32768;
  localparam int MAX_STARTS = 64;
  localparam int SUBBANDS = 35;

  // reset lengths of the interface specification
  localparam int CORE_RESET_CLK = 32;
  localparam int CORE_RESET_PCLK = 4;
  localparam int APB_RESET_PCLK = 8;
  localparam int APB_RESET_CLK = 8;

  // clocks
  real clk_period_ns = 1.01725;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    real half;
    longint edges;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.01725;
    half = clk_period_ns / 2.0;
    edges = 0;
    forever begin
      edges++;
      #(edges * half - $realtime);
      clk = ~clk;
    end
  end

  // pclk runs at 200 MHz with its own phase
  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  // ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic pilot_valid = 1'b0;
  wire pilot_ready;
  logic [95:0] pilot_data = '0;
  logic pilot_first = 1'b0;
  logic [4:0] pilot_slot = '0;
  logic [3:0] pilot_symbol = '0;

  wire est_valid;
  logic est_ready = 1'b0;
  wire [127:0] est_data;
  wire [1:0] est_port;
  wire [11:0] est_sc;
  wire est_last;

  logic tmr_sym_start = 1'b0;
  logic [4:0] tmr_slot = '0;
  logic [3:0] tmr_symbol = '0;
  logic [15:0] tmr_n_id = '0;
  logic tmr_n_scid = 1'b0;
  logic [3:0] tmr_port_mask = '0;
  logic tmr_cdm_groups = 1'b0;
  logic [8:0] tmr_prb_start = '0;
  logic [8:0] tmr_n_prb = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // The tasks set these, and the pins follow at the falling edge of their clock. A value that a task
  // writes straight to a pin between clock edges does not always reach the design's combinational
  // logic in Verilator, and half a cycle later is unambiguous in every simulator.
  logic rst_n_drive = 1'b0;
  logic presetn_drive = 1'b0;
  logic tmr_sym_start_drive = 1'b0;
  logic [4:0] tmr_slot_drive = '0;
  logic [3:0] tmr_symbol_drive = '0;
  logic [15:0] tmr_n_id_drive = '0;
  logic tmr_n_scid_drive = 1'b0;
  logic [3:0] tmr_port_mask_drive = '0;
  logic tmr_cdm_groups_drive = 1'b0;
  logic [8:0] tmr_prb_start_drive = '0;
  logic [8:0] tmr_n_prb_drive = '0;
  logic apb_psel_drive = 1'b0;
  logic apb_penable_drive = 1'b0;
  logic apb_pwrite_drive = 1'b0;
  logic [11:0] apb_paddr_drive = '0;
  logic [31:0] apb_pwdata_drive = '0;

  always @(negedge clk) begin
    rst_n = rst_n_drive;
    tmr_slot = tmr_slot_drive;
    tmr_symbol = tmr_symbol_drive;
    tmr_n_id = tmr_n_id_drive;
    tmr_n_scid = tmr_n_scid_drive;
    tmr_port_mask = tmr_port_mask_drive;
    tmr_cdm_groups = tmr_cdm_groups_drive;
    tmr_prb_start = tmr_prb_start_drive;
    tmr_n_prb = tmr_n_prb_drive;
  end

  always @(negedge pclk) begin
    presetn = presetn_drive;
    apb_psel = apb_psel_drive;
    apb_penable = apb_penable_drive;
    apb_pwrite = apb_pwrite_drive;
    apb_paddr = apb_paddr_drive;
    apb_pwdata = apb_pwdata_drive;
  end

  che dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pilot_valid(pilot_valid),
    .pilot_ready(pilot_ready),
    .pilot_data(pilot_data),
    .pilot_first(pilot_first),
    .pilot_slot(pilot_slot),
    .pilot_symbol(pilot_symbol),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_port(est_port),
    .est_sc(est_sc),
    .est_last(est_last),
    .tmr_sym_start(tmr_sym_start),
    .tmr_slot(tmr_slot),
    .tmr_symbol(tmr_symbol),
    .tmr_n_id(tmr_n_id),
    .tmr_n_scid(tmr_n_scid),
    .tmr_port_mask(tmr_port_mask),
    .tmr_cdm_groups(tmr_cdm_groups),
    .tmr_prb_start(tmr_prb_start),
    .tmr_n_prb(tmr_n_prb),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // run control and error reporting
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int mismatches = 0;
  real watchdog_ns = 3.0e6;
  longint cycle = 0;

  // xorshift generator, so that a run repeats from its +seed in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    return random32() % bound;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // segment vectors
  logic [105:0] pilot_mem [MAX_PILOTS];
  logic [142:0] expect_mem [MAX_ESTIMATES];
  logic [142:0] alternative_mem [MAX_ESTIMATES];
  logic [127:0] start_mem [MAX_STARTS];
  logic [31:0] info_mem [32];
  logic [31:0] case_mem [1];
  logic [63:0] tap_mem [256];
  logic [255:0] basis_mem [SUBBANDS];
  logic [63:0] cov_mem [6 * SUBBANDS];
  logic [63:0] tracker_mem [2 * SUBBANDS];
  logic [138:0] ls_mem [32];
  logic [266:0] state_write_mem [16];

  string segment_name = "";
  int pilot_count = 0;
  int expect_count = 0;
  int start_count = 0;
  logic [31:0] segment_flags = '0;

  // pilot source
  int pilot_pos = 0;
  bit source_on = 1'b0;
  bit source_random = 1'b0;
  int pilot_stall = 0;
  logic [8:0] random_tag = '0;
  int firsts_taken = 0;
  longint first_cycle [8];

  // estimate sink and checker
  int est_pos = 0;
  bit check_on = 1'b0;
  bit primary_ok = 1'b1;
  bit alternative_ok = 1'b0;
  int est_stall = 0;
  bit est_hold = 1'b0;
  int lasts_since_reset = 0;
  int lasts_taken = 0;
  longint last_cycle [8];

  // subband timing of 273-PRB symbols
  bit measure = 1'b0;
  bit have_previous = 1'b0;
  int previous_subband = 0;
  longint previous_cycle = 0;
  real previous_ns = 0.0;
  longint subband_end_cycle [SUBBANDS];
  real subband_end_ns [SUBBANDS];
  int measured_symbols = 0;
  longint subband_cycles_max = 0;
  int load_symbol = 1;
  real load_start_ns = 0.0;
  real load_end_ns = 0.0;

  // protocol monitors
  int core_reset_cycles = 0;
  int apb_reset_cycles = 0;
  bit powered_up = 1'b0;
  bit expect_idle_ready = 1'b0;

  // APB master and register state
  bit apb_owned = 1'b0;
  int apb_timeout = 64;
  int apb_waited = 0;
  bit enabled = 1'b0;
  int lanes = 0;
  int tracker_latency_max = 0;

  // timer starts
  int starts_issued = 0;
  bit stream_stop = 1'b0;
  int stream_number = 0;
  longint segment_limit = 0;
  int late_jobs = 0;

  // random traffic
  bit random_apb_on = 1'b0;
  bit random_apb_config = 1'b1;

  // A timed start is high in the cycle that ends with the transfer of one pilot or one estimate.
  bit start_armed = 1'b0;
  bit start_fired = 1'b0;
  bit start_on_estimate = 1'b0;
  int start_index = 0;

  always @(negedge clk) begin
    tmr_sym_start = tmr_sym_start_drive;
    if (start_armed && (start_on_estimate ? est_valid && est_ready && est_pos == start_index
                                          : pilot_valid && pilot_ready && pilot_pos == start_index)) begin
      tmr_sym_start = 1'b1;
      start_armed = 1'b0;
      start_fired = 1'b1;
    end
  end

  // The tasks are static members of a class, so that Verilator compiles each of them once instead of
  // inlining it at every call. They set the *_drive copies of the pins, never the pins themselves.
  class Bench;

    static task error(string text);
      errors++;
      if (errors <= 30)
        $display("ERROR at %0.1f ns: %s", $realtime, text);
      if (errors >= 200)
        end_run();
    endtask

    static task end_run();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors, %0d estimate mismatches", errors, mismatches);
      $finish;
    endtask

    static task fatal(string text);
      error(text);
      end_run();
    endtask

    static task load_segment(string case_name, int number);
      string folder;
      folder = $sformatf("tests/cases/%s/%02d", case_name, number);
      segment_name = $sformatf("%s/%02d", case_name, number);
      $readmemh({folder, "/info.hex"}, info_mem);
      pilot_count = info_mem[0];
      expect_count = info_mem[1];
      start_count = info_mem[2];
      segment_flags = info_mem[3];
      if (pilot_count > MAX_PILOTS || expect_count > MAX_ESTIMATES || start_count > MAX_STARTS)
        fatal($sformatf("segment %s is larger than the bench's arrays", segment_name));
      if (pilot_count > 0)
        $readmemh({folder, "/pilots.hex"}, pilot_mem, 0, pilot_count - 1);
      if (expect_count > 0)
        $readmemh({folder, "/expect.hex"}, expect_mem, 0, expect_count - 1);
      if (expect_count > 0 && segment_flags[FLAG_EITHER])
        $readmemh({folder, "/expect_alt.hex"}, alternative_mem, 0, expect_count - 1);
      primary_ok = 1'b1;
      alternative_ok = segment_flags[FLAG_EITHER];
      if (start_count > 0)
        $readmemh({folder, "/starts.hex"}, start_mem, 0, start_count - 1);
      if (segment_flags[FLAG_TAPS])
        $readmemh({folder, "/taps.hex"}, tap_mem);
      if (segment_flags[FLAG_READ_LS])
        $readmemh({folder, "/ls.hex"}, ls_mem, 0, int'(info_mem[20]) - 1);
      if (segment_flags[FLAG_WRITE_STATE]) begin
        if (info_mem[21] > 16)
          fatal($sformatf("segment %s writes more state words than the bench holds", segment_name));
        $readmemh({folder, "/state.hex"}, state_write_mem, 0, int'(info_mem[21]) - 1);
      end
      if (segment_flags[FLAG_READ_STATE]) begin
        $readmemh({folder, "/basis.hex"}, basis_mem);
        $readmemh({folder, "/cov.hex"}, cov_mem);
        $readmemh({folder, "/tracker.hex"}, tracker_mem);
      end
    endtask

    static task segments_of(input string case_name, output int count);
      $readmemh($sformatf("tests/cases/%s/case.hex", case_name), case_mem);
      count = case_mem[0];
    endtask

    static task subband_timing(int subband, bit last);
      if (have_previous && subband != previous_subband) begin
        subband_end_cycle[previous_subband] = previous_cycle;
        subband_end_ns[previous_subband] = previous_ns;
      end
      have_previous = 1'b1;
      previous_subband = subband;
      previous_cycle = cycle;
      previous_ns = $realtime;
      if (last) begin
        subband_end_cycle[subband] = cycle;
        subband_end_ns[subband] = $realtime;
        have_previous = 1'b0;
        for (int b = 2; b <= 33; b++)
          if (subband_end_cycle[b] - subband_end_cycle[b - 1] > subband_cycles_max)
            subband_cycles_max = subband_end_cycle[b] - subband_end_cycle[b - 1];
        if (measured_symbols == load_symbol) begin
          load_start_ns = subband_end_ns[1];
          load_end_ns = subband_end_ns[33];
        end
        measured_symbols++;
      end
    endtask

    static task estimate_taken();
      logic [142:0] got;
      logic [142:0] want;
      got = {est_last, est_port, est_sc, est_data};
      if (est_last) begin
        lasts_since_reset++;
        if (lasts_taken < 8)
          last_cycle[lasts_taken] = cycle;
        lasts_taken++;
      end
      if (measure)
        subband_timing(int'(est_sc) / 96, est_last);
      if (!check_on)
        return;
      if (est_pos >= expect_count) begin
        error($sformatf("%s: estimate beyond the %0d expected: port %0d sc %0d last %0d",
                        segment_name, expect_count, est_port, est_sc, est_last));
        return;
      end
      want = expect_mem[est_pos];
      // a segment with two legal outcomes matches one of them from its first estimate to its last
      if (alternative_ok) begin
        primary_ok &= got === want;
        alternative_ok &= got === alternative_mem[est_pos];
        if (primary_ok || alternative_ok) begin
          est_pos++;
          return;
        end
      end
      if (got !== want) begin
        mismatches++;
        if (mismatches <= 8)
          error($sformatf("%s: estimate %0d mismatch: port %0d sc %0d last %0d data %h, expected port %0d sc %0d last %0d data %h",
                          segment_name, est_pos, est_port, est_sc, est_last, est_data,
                          want[141:140], want[139:128], want[142], want[127:0]));
        else
          errors++;
      end
      est_pos++;
    endtask

    // now: the setup phase starts at the next falling edge, as in the first cycle after a reset
    static task apb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit slverr, input bit now = 1'b0);
      int waited;
      while (apb_owned)
        @(posedge pclk);
      apb_owned = 1'b1;
      if (!now)
        @(posedge pclk);
      apb_psel_drive = 1'b1;
      apb_penable_drive = 1'b0;
      apb_pwrite_drive = write;
      apb_paddr_drive = addr;
      apb_pwdata_drive = write ? wdata : random32();
      @(posedge pclk);
      apb_penable_drive = 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
        if (waited > apb_timeout)
          fatal($sformatf("APB %s of 0x%03h: no apb_pready within %0d pclk cycles", write ? "write" : "read", addr,
                          apb_timeout));
      end while (!apb_pready);
      apb_waited = waited;
      rdata = apb_prdata;
      slverr = apb_pslverr;
      apb_psel_drive = 1'b0;
      apb_penable_drive = 1'b0;
      apb_owned = 1'b0;
    endtask

    static task apb_write(input logic [11:0] addr, input logic [31:0] data, output bit slverr);
      logic [31:0] unused;
      apb_access(addr, 1'b1, data, unused, slverr);
    endtask

    static task apb_read(input logic [11:0] addr, output logic [31:0] data, output bit slverr,
                         input bit now = 1'b0);
      apb_access(addr, 1'b0, '0, data, slverr, now);
    endtask

    static task reg_write(input logic [11:0] addr, input logic [31:0] data);
      bit slverr;
      apb_write(addr, data, slverr);
      if (slverr)
        error($sformatf("APB write of 0x%08h to 0x%03h ended with apb_pslverr", data, addr));
    endtask

    static task reg_read(input logic [11:0] addr, output logic [31:0] data);
      bit slverr;
      apb_read(addr, data, slverr);
      if (slverr)
        error($sformatf("APB read of 0x%03h ended with apb_pslverr", addr));
    endtask

    static task expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                           input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (value & mask))
        error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data,
                        value, mask));
    endtask

    static task pclk_cycles(int count);
      repeat (count) @(posedge pclk);
    endtask

    static task clk_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task poll_status(input int bit_index, input logic level, input int limit, output logic [31:0] status);
      int tries;
      tries = 0;
      do begin
        reg_read(STATUS, status);
        tries++;
        if (tries > limit)
          fatal($sformatf("STATUS bit %0d still %0d after %0d reads (STATUS 0x%08h)", bit_index, !level, limit,
                          status));
      end while (status[bit_index] !== level);
    endtask

    static task set_enable(bit value);
      reg_write(CTRL, {31'b0, value});
      enabled = value;
      // the enable has no busy bit, so give its crossing time
      pclk_cycles(20);
    endtask

    static task write_config(input logic [31:0] value, input logic [31:0] readback);
      logic [31:0] status;
      reg_write(CONFIG, value);
      expect_reg(CONFIG, 32'h0000_0377, readback, "CONFIG read back saturated");
      poll_status(CFG_BUSY, 1'b0, 200, status);
    endtask

    static task init_state();
      logic [31:0] data;
      int tries;
      reg_write(CTRL, {30'b0, 1'b1, enabled});
      tries = 0;
      do begin
        reg_read(CTRL, data);
        tries++;
        if (tries > 5000)
          fatal("CTRL.init still reads 1 after 5000 reads");
      end while (data[1]);
      if (data[0] !== enabled)
        error($sformatf("CTRL reads 0x%08h after init, enable should be %0d", data, enabled));
      expect_reg(STATUS, 32'h3, 32'h0, "STATUS busy and init_busy once CTRL.init reads 0");
    endtask

    static task wait_command(input string what, output logic [31:0] status);
      poll_status(CMD_BUSY, 1'b0, 400, status);
      if (!status[CMD_DONE] || status[CMD_FAILED])
        error($sformatf("%s: STATUS 0x%08h after the command, expected cmd_done without cmd_failed", what, status));
      reg_write(STATUS, 32'h300);
    endtask

    static task mem_write(input int mem, input int addr, input logic [255:0] data, input int words);
      logic [31:0] status;
      reg_write(MEM_ADDR, {21'b0, 3'(mem), 8'(addr)});
      for (int i = 0; i < words; i++)
        reg_write(MEM_WDATA + 12'(4 * i), data[32 * i +: 32]);
      reg_write(MEM_CMD, 2);
      wait_command($sformatf("write of memory %0d word %0d", mem, addr), status);
    endtask

    // words: MEM_RDATA registers read; every register is read when words is 8
    static task mem_read(input int mem, input int addr, input int words, output logic [255:0] data);
      logic [31:0] status;
      logic [31:0] word;
      reg_write(MEM_ADDR, {21'b0, 3'(mem), 8'(addr)});
      reg_write(MEM_CMD, 1);
      wait_command($sformatf("read of memory %0d word %0d", mem, addr), status);
      data = '0;
      for (int i = 0; i < words; i++) begin
        reg_read(MEM_RDATA + 12'(4 * i), word);
        data[32 * i +: 32] = word;
      end
    endtask

    static task expect_word(input int mem, input int addr, input int words, input logic [255:0] want,
                            input string what);
      logic [255:0] got;
      mem_read(mem, addr, words, got);
      if (got !== want)
        error($sformatf("%s: memory %0d word %0d reads %h, expected %h", what, mem, addr, got, want));
    endtask

    static task load_taps(int first, int last, bit read_back);
      for (int a = first; a <= last; a++)
        mem_write(MEM_TAPS, a, {192'b0, tap_mem[a]}, 2);
      if (read_back)
        for (int a = first; a <= last; a++)
          expect_word(MEM_TAPS, a, 2, {192'b0, tap_mem[a]}, "tap read-back");
    endtask

    static task read_state();
      logic [34:0] subbands;
      subbands = {info_mem[9][2:0], info_mem[8]};
      for (int b = 0; b < SUBBANDS; b++) begin
        if (!subbands[b])
          continue;
        expect_word(MEM_BASIS, b, 8, basis_mem[b], $sformatf("basis of subband %0d", b));
        for (int w = 0; w < 2; w++)
          expect_word(MEM_TRACKER, 2 * b + w, 8, {192'b0, tracker_mem[2 * b + w]},
                      $sformatf("tracker word %0d of subband %0d", w, b));
        for (int w = 0; w < 6; w++)
          expect_word(MEM_COV, 6 * b + w, 8, {192'b0, cov_mem[6 * b + w]},
                      $sformatf("covariance word %0d of subband %0d", w, b));
      end

      // address bits above a memory's depth are ignored
      for (int b = 0; b < SUBBANDS; b++) begin
        if (!subbands[b])
          continue;
        expect_word(MEM_BASIS, 8'h40 | b, 8, basis_mem[b], $sformatf("basis of subband %0d at address bit 6", b));
        expect_word(MEM_TRACKER, 8'h80 | (2 * b + 1), 8, {192'b0, tracker_mem[2 * b + 1]},
                    $sformatf("tracker word 1 of subband %0d at address bit 7", b));
        break;
      end
    endtask

    static task timer_idle();
      tmr_sym_start_drive = 1'b0;
      tmr_slot_drive = 5'(random32());
      tmr_symbol_drive = 4'(random32());
      tmr_n_id_drive = 16'(random32());
      tmr_n_scid_drive = 1'(random32());
      tmr_port_mask_drive = 4'(random32());
      tmr_cdm_groups_drive = 1'(random32());
      tmr_prb_start_drive = 9'(random32());
      tmr_n_prb_drive = 9'(random32());
    endtask

    static task set_timer(input logic [127:0] entry, input bit start);
      tmr_sym_start_drive = start;
      tmr_n_id_drive = entry[31:16];
      tmr_slot_drive = entry[15:11];
      tmr_symbol_drive = entry[10:7];
      tmr_n_scid_drive = entry[6];
      tmr_cdm_groups_drive = entry[5];
      tmr_port_mask_drive = entry[3:0];
      tmr_prb_start_drive = entry[56:48];
      tmr_n_prb_drive = entry[40:32];
      expect_idle_ready = 1'b0;
    endtask

    static task pulse_start(input logic [127:0] entry);
      @(posedge clk);
      set_timer(entry, 1'b1);
      @(posedge clk);
      timer_idle();
    endtask

    // high in the cycle that ends with the transfer of pilot or estimate number index
    static task timed_start(input logic [127:0] entry, input bit on_estimate, input int number);
      set_timer(entry, 1'b0);
      start_on_estimate = on_estimate;
      start_index = on_estimate ? int'(entry[95:80]) : int'(entry[127:96]);
      start_fired = 1'b0;
      start_armed = 1'b1;
      while (!start_fired) begin
        @(posedge clk);
        if (stream_stop || number != stream_number) begin
          start_armed = 1'b0;
          return;
        end
        if (cycle > segment_limit)
          fatal($sformatf("%s: the %s %0d for a timed start never passed", segment_name,
                          on_estimate ? "estimate" : "pilot", start_index));
      end
      timer_idle();
    endtask

    static task drive_starts(int number);
      logic [127:0] entry;
      int op;
      logic [31:0] status;
      longint waited;
      for (int i = 0; i < start_count; i++) begin
        entry = start_mem[i];
        op = int'(entry[63:60]);
        if (op == OP_START_NEXT) begin
          // the previous start left its pin high up to this edge
          set_timer(entry, 1'b1);
          @(posedge clk);
          timer_idle();
          starts_issued++;
          continue;
        end
        if (op == OP_START_AT_PILOT || op == OP_START_AT_ESTIMATE) begin
          timed_start(entry, op == OP_START_AT_ESTIMATE, number);
          if (stream_stop || number != stream_number)
            return;
          starts_issued++;
          continue;
        end
        waited = 0;
        while (!stream_stop && (pilot_pos < int'(entry[127:96]) || est_pos < int'(entry[95:80]))) begin
          @(posedge clk);
          waited++;
          if (waited > 2_000_000)
            fatal($sformatf("%s: start %0d never triggered (pilot %0d of %0d, estimate %0d of %0d)", segment_name,
                            i, pilot_pos, entry[127:96], est_pos, entry[95:80]));
        end
        if (stream_stop || number != stream_number)
          return;
        clk_cycles(int'(entry[79:64]));
        if (stream_stop || number != stream_number)
          return;
        if (op == OP_START_DISABLED) begin
          set_enable(1'b0);
          pulse_start(entry);
          clk_cycles(200);
          reg_read(STATUS, status);
          if (status[BUSY] || (status & STICKY) != 0)
            error($sformatf("%s: STATUS 0x%08h after a start with CTRL.enable at 0", segment_name, status));
          if (pilot_ready)
            error($sformatf("%s: pilot_ready after a start with CTRL.enable at 0", segment_name));
          set_enable(1'b1);
        end else begin
          pulse_start(entry);
        end
        starts_issued++;
      end
    endtask

    static task setup_segment();
      if (segment_flags[FLAG_INIT])
        init_state();
      for (int i = 0; i < (segment_flags[FLAG_WRITE_STATE] ? int'(info_mem[21]) : 0); i++)
        mem_write(int'(state_write_mem[i][266:264]), int'(state_write_mem[i][263:256]),
                  state_write_mem[i][255:0], 8);
      if (segment_flags[FLAG_TAPS])
        load_taps(int'(info_mem[6]), int'(info_mem[7]), segment_flags[FLAG_READ_TAPS]);
      if (segment_flags[FLAG_READ_STATE])
        read_state();
      for (int i = 0; i < (segment_flags[FLAG_READ_LS] ? int'(info_mem[20]) : 0); i++)
        expect_word(int'(ls_mem[i][138:136]), int'(ls_mem[i][135:128]), 4, {128'b0, ls_mem[i][127:0]},
                    "LS buffer word");
      if (segment_flags[FLAG_CONFIG])
        write_config(info_mem[4], info_mem[5]);
    endtask

    // CONFIG written while the segment's first symbol runs
    static task late_config();
      while (pilot_pos < int'(info_mem[11]))
        @(posedge clk);
      write_config(info_mem[4], info_mem[5]);
      late_jobs--;
    endtask

    static task post_tap_write();
      reg_write(MEM_ADDR, {21'b0, 3'(MEM_TAPS), info_mem[12][7:0]});
      reg_write(MEM_WDATA, info_mem[13]);
      reg_write(MEM_WDATA + 4, info_mem[14]);
      reg_write(MEM_CMD, 2);
    endtask

    // a command posted while the symbol runs must wait for its back end
    static task expect_command_waits(string what);
      logic [31:0] status;
      $display("segment %s: %s posted at pilot %0d with %0d estimates to go", segment_name, what, pilot_pos,
               expect_count - est_pos);
      reg_read(STATUS, status);
      if (est_pos < expect_count - 16 && (!status[CMD_BUSY] || !status[BUSY]))
        error($sformatf("%s: STATUS 0x%08h with %0d estimates to go: the %s should wait for the back end",
                        segment_name, status, expect_count - est_pos, what));
    endtask

    // a tap write posted at a pilot of the symbol, or after its last pilot
    static task late_tap_write();
      int at;
      at = info_mem[15] != 0 ? int'(info_mem[15]) : pilot_count;
      while (pilot_pos < at)
        @(posedge clk);
      post_tap_write();
      expect_command_waits("tap write");
      late_jobs--;
    endtask

    // a tracker read posted at a pilot of the symbol returns the word the symbol leaves
    static task late_tracker_read();
      while (pilot_pos < int'(info_mem[16]))
        @(posedge clk);
      reg_write(MEM_ADDR, {21'b0, 3'(MEM_TRACKER), info_mem[17][7:0]});
      reg_write(MEM_CMD, 1);
      expect_command_waits("tracker read");
      late_jobs--;
    endtask

    static task stream_begin();
      pilot_pos = 0;
      est_pos = 0;
      starts_issued = 0;
      stream_stop = 1'b0;
      stream_number++;
      check_on = 1'b1;
      source_random = 1'b0;
      source_on = 1'b1;
      segment_limit = cycle + 40_000 + 40 * longint'(pilot_count) + 10 * longint'(expect_count);
      if (pilot_stall > 0 || est_stall > 0)
        segment_limit += 4 * (40 * longint'(pilot_count) + 10 * longint'(expect_count));
      late_jobs = 0;
      // posted just before the first start, whose gap then counts from the MEM_CMD transfer
      if (segment_flags[FLAG_EARLY_TAP])
        post_tap_write();
      fork
        drive_starts(stream_number);
      join_none
      if (segment_flags[FLAG_CONFIG_MID]) begin
        late_jobs++;
        fork
          late_config();
        join_none
      end
      if (segment_flags[FLAG_LATE_TAP]) begin
        late_jobs++;
        fork
          late_tap_write();
        join_none
      end
      if (segment_flags[FLAG_LATE_READ]) begin
        late_jobs++;
        fork
          late_tracker_read();
        join_none
      end
    endtask

    static task stream_wait();
      while (starts_issued < start_count || pilot_pos < pilot_count || est_pos < expect_count) begin
        @(posedge clk);
        if (cycle > segment_limit)
          fatal($sformatf("%s: stalled with %0d of %0d starts, %0d of %0d pilots and %0d of %0d estimates",
                          segment_name, starts_issued, start_count, pilot_pos, pilot_count, est_pos, expect_count));
      end
    endtask

    static task read_counters();
      logic [31:0] data;
      reg_read(TRACKER_LATENCY, data);
      if (data[15:8] < data[7:0])
        error($sformatf("TRACKER_LATENCY 0x%08h: the largest is below the last", data));
      if (int'(data[15:8]) > tracker_latency_max)
        tracker_latency_max = data[15:8];
      reg_read(SYMBOL_COUNT, data);
      if (data[15:0] !== 16'(lasts_since_reset))
        error($sformatf("%s: SYMBOL_COUNT reads %0d, %0d symbols have ended since the core reset", segment_name,
                        data[15:0], lasts_since_reset));
    endtask

    static task stream_end();
      logic [31:0] status;
      logic [31:0] want;
      string outcome;
      stream_wait();
      while (late_jobs > 0)
        @(posedge pclk);
      if (segment_flags[FLAG_LATE_TAP] || segment_flags[FLAG_EARLY_TAP]) begin
        wait_command("tap write around the symbol", status);
        expect_word(MEM_TAPS, info_mem[12][7:0], 8, {192'b0, info_mem[14], info_mem[13]},
                    "tap written around the symbol");
      end
      if (segment_flags[FLAG_LATE_READ]) begin
        logic [31:0] data;
        wait_command("tracker read behind the symbol", status);
        for (int i = 0; i < 8; i++) begin
          reg_read(MEM_RDATA + 12'(4 * i), data);
          if (data !== (i < 2 ? info_mem[18 + i] : 32'h0))
            error($sformatf("%s: MEM_RDATA%0d 0x%08h after a tracker read posted during the symbol, expected 0x%08h",
                            segment_name, i, data, i < 2 ? info_mem[18 + i] : 32'h0));
        end
      end
      poll_status(BUSY, 1'b0, 2000, status);
      want = info_mem[3] & 32'h3C00;
      if ((status & STICKY) !== want)
        error($sformatf("%s: STATUS sticky bits 0x%04h, expected 0x%04h", segment_name, status & STICKY, want));
      if (status & STICKY) begin
        reg_write(STATUS, status & STICKY);
        expect_reg(STATUS, STICKY, 0, "sticky bits after write-1-to-clear");
      end
      read_counters();
      expect_idle_ready = 1'b1;
      check_on = 1'b0;
      source_on = 1'b0;
      outcome = "";
      if (segment_flags[FLAG_EITHER])
        outcome = primary_ok ? " as expect.hex" : " as expect_alt.hex";
      $display("segment %s: %0d starts, %0d pilots, %0d estimates compared%s, STATUS 0x%04h, at %0.0f ns",
               segment_name, starts_issued, pilot_pos, est_pos, outcome, status[15:0], $realtime);
    endtask

    static task play_segment(string case_name, int number);
      load_segment(case_name, number);
      setup_segment();
      stream_begin();
      stream_end();
    endtask

    static task play_case(string case_name);
      int count;
      segments_of(case_name, count);
      for (int s = 0; s < count; s++)
        play_segment(case_name, s);
    endtask

    static task wait_core_ready();
      logic [31:0] status;
      int tries;
      tries = 0;
      do begin
        reg_write(STATUS, 32'h1 << CORE_RESET);
        reg_read(STATUS, status);
        tries++;
        if (tries > 100)
          fatal("STATUS.core_reset stays set after the core reset");
      end while (status[CORE_RESET]);
    endtask

    static task core_reset_assert();
      @(posedge clk);
      rst_n_drive = 1'b0;
      source_on = 1'b0;
      source_random = 1'b0;
      check_on = 1'b0;
      stream_stop = 1'b1;
      lasts_since_reset = 0;
    endtask

    static task core_reset_release();
      @(posedge clk);
      rst_n_drive = 1'b1;
      expect_idle_ready = 1'b1;
    endtask

    // minimum lengths of the interface specification
    static task hold_core_reset();
      clk_cycles(CORE_RESET_CLK);
      pclk_cycles(CORE_RESET_PCLK);
    endtask

    static task hold_apb_reset();
      pclk_cycles(APB_RESET_PCLK);
      clk_cycles(APB_RESET_CLK);
    endtask

    static task apb_reset_assert();
      @(posedge pclk);
      presetn_drive = 1'b0;
    endtask

    static task apb_reset_release();
      @(posedge pclk);
      presetn_drive = 1'b1;
      enabled = 1'b0;
    endtask

    static task first_access_after_core_reset();
      logic [31:0] data;
      bit slverr;
      apb_read(SYMBOL_COUNT, data, slverr, 1'b1);
      if (!slverr && data[15:0] != 0)
        error($sformatf("SYMBOL_COUNT reads %0d right after the core reset", data[15:0]));
      apb_read(CONFIG, data, slverr);
      if (slverr)
        error($sformatf("CONFIG read ends with apb_pslverr right after the core reset"));
    endtask

    static task first_access_after_apb_reset();
      logic [31:0] data;
      bit slverr;
      apb_read(ID, data, slverr, 1'b1);
      if (slverr || data[31:8] !== 24'h434845)
        error($sformatf("ID reads 0x%08h (slverr %0d) in the first access after the APB reset", data, slverr));
      // the two-stage synchronizer holds the APB side in reset over the first access phase edge
      if (apb_waited < 2)
        error($sformatf("the first access after the APB reset completed after %0d cycle of access phase", apb_waited));
    endtask

    static task check_apb_reset_values(bit core_too);
      expect_reg(CTRL, 32'h1, 32'h0, "CTRL after the APB reset");
      expect_reg(CONFIG, 32'h377, 32'h044, "CONFIG after the APB reset");
      // a core reset that overlaps sets core_reset again
      expect_reg(STATUS, core_too ? STICKY & ~(32'h1 << CORE_RESET) : STICKY, 32'h0,
                 "STATUS sticky bits after the APB reset");
    endtask

    static task refused_during_core_reset();
      logic [31:0] data;
      bit slverr;
      apb_write(CTRL, {30'b0, 1'b1, enabled}, slverr);
      if (!slverr)
        error("CTRL.init write accepted while the core is in reset");
      apb_write(MEM_CMD, 1, slverr);
      if (!slverr)
        error("MEM_CMD write accepted while the core is in reset");
      apb_read(TRACKER_LATENCY, data, slverr);
      if (!slverr)
        error("TRACKER_LATENCY read accepted while the core is in reset");
      apb_read(SYMBOL_COUNT, data, slverr);
      if (!slverr)
        error("SYMBOL_COUNT read accepted while the core is in reset");
      reg_read(STATUS, data);
      if (!data[CORE_RESET])
        error($sformatf("STATUS 0x%08h: core_reset not set while the core is in reset", data));
    endtask

    // the command registers hold still while a command waits
    static task refused_while_command_waits();
      bit slverr;
      apb_write(MEM_ADDR, {21'b0, 3'(MEM_COV), 8'h11}, slverr);
      if (!slverr)
        error("MEM_ADDR write accepted while a command waits");
      apb_write(MEM_WDATA, 32'hDEAD_BEEF, slverr);
      if (!slverr)
        error("MEM_WDATA write accepted while a command waits");
      apb_write(MEM_CMD, 1, slverr);
      if (!slverr)
        error("MEM_CMD write accepted while a command waits");
    endtask

    // unmapped addresses, command values and memory numbers that the register file refuses
    static task refused_accesses();
      logic [31:0] data;
      logic [31:0] status;
      bit slverr;
      bit slverr_cmd;
      for (int i = 0; i < 6; i++) begin
        logic [11:0] addr;
        addr = i == 0 ? 12'h018 : i == 1 ? 12'h01C : i == 2 ? 12'h028 : i == 3 ? 12'h03C : i == 4 ? 12'h080 : 12'hFFC;
        apb_read(addr, data, slverr);
        if (!slverr || data !== 0)
          error($sformatf("read of unmapped 0x%03h gives 0x%08h with slverr %0d", addr, data, slverr));
        apb_write(addr, 32'hFFFF_FFFF, slverr);
        if (!slverr)
          error($sformatf("write to unmapped 0x%03h ends without apb_pslverr", addr));
      end
      for (int i = 0; i < 4; i++) begin
        logic [11:0] addr;
        addr = i == 0 ? 12'h001 : i == 1 ? 12'h006 : i == 2 ? 12'h00F : 12'h043;
        apb_read(addr, data, slverr);
        if (!slverr || data !== 0)
          error($sformatf("read of unaligned 0x%03h gives 0x%08h with slverr %0d", addr, data, slverr));
        apb_write(addr, 32'hFFFF_FFFF, slverr);
        if (!slverr)
          error($sformatf("write to unaligned 0x%03h ends without apb_pslverr", addr));
      end
      expect_reg(CONFIG, 32'h377, 32'h044, "CONFIG after unaligned writes");
      expect_reg(CTRL, 32'h3, 32'h1, "CTRL after unaligned writes");

      // writes to read-only registers are ignored without an error
      reg_write(ID, 32'h0);
      reg_write(TRACKER_LATENCY, 32'hFFFF);
      reg_write(SYMBOL_COUNT, 32'hFFFF);
      reg_write(MEM_RDATA + 12'h4, 32'h1234_5678);
      expect_reg(ID, 32'hFFFF_FF00, 32'h4348_4500, "ID after a write");
      expect_reg(SYMBOL_COUNT, 32'hFFFF, 32'h0, "SYMBOL_COUNT after a write");
      expect_reg(TRACKER_LATENCY, 32'hFFFF, 32'h0, "TRACKER_LATENCY after a write");

      reg_write(MEM_ADDR, {21'b0, 3'(MEM_TAPS), 8'h00});
      for (int value = 0; value < 8; value++) begin
        if (value == 1 || value == 2)
          continue;
        apb_write(MEM_CMD, value, slverr);
        if (!slverr)
          error($sformatf("MEM_CMD write of %0d accepted", value));
      end
      // a memory number above 5 is refused at MEM_ADDR, which keeps its value
      for (int mem = 6; mem < 8; mem++) begin
        apb_write(MEM_ADDR, {21'b0, 3'(mem), 8'h05}, slverr);
        if (!slverr)
          error($sformatf("MEM_ADDR write of memory %0d accepted", mem));
      end
      expect_reg(MEM_ADDR, 32'h7FF, {21'b0, 3'(MEM_TAPS), 8'h00}, "MEM_ADDR after refused writes");
      apb_write(MEM_CMD, 1, slverr_cmd);
      if (slverr_cmd)
        error("a read of tap word 0 was refused");
      pclk_cycles(40);
      reg_read(STATUS, status);
      if (status[CMD_BUSY] || !status[CMD_DONE])
        error($sformatf("STATUS 0x%08h after a read of tap word 0", status));
      reg_write(STATUS, STICKY);
      expect_reg(STATUS, STICKY | 32'h4, 32'h0, "STATUS after the refused accesses");
      expect_reg(ID, 32'hFFFF_FF00, 32'h4348_4500, "ID");
    endtask

    static task settle_after_core_reset();
      logic [31:0] status;
      wait_core_ready();
      poll_status(CMD_BUSY, 1'b0, 400, status);
      poll_status(CFG_BUSY, 1'b0, 400, status);
      reg_write(STATUS, STICKY);
    endtask

    static task random_register_access();
      logic [31:0] data;
      bit slverr;
      int kind;
      kind = random_below(11);
      case (kind)
        0: begin
          apb_read(ID, data, slverr);
          if (slverr || data[31:8] !== 24'h434845)
            error($sformatf("ID reads 0x%08h (slverr %0d)", data, slverr));
        end
        1: apb_read(12'(4 * random_below(6)), data, slverr);
        2: apb_read(random_below(2) ? MEM_RDATA + 12'(4 * random_below(8)) : MEM_WDATA + 12'(4 * random_below(8)),
                    data, slverr);
        3: if (random_apb_config)
          apb_write(CONFIG, random32(), slverr);
        4: apb_write(STATUS, random32(), slverr);
        5: begin
          // never the taps, which later symbols use
          data = random32();
          if (data[10:8] == 3)
            data[10:8] = 1;
          apb_write(MEM_ADDR, data, slverr);
          if (!slverr && data[10:8] > 5)
            error($sformatf("MEM_ADDR write of memory %0d accepted", data[10:8]));
        end
        6: apb_write(MEM_WDATA + 12'(4 * random_below(8)), random32(), slverr);
        7: begin
          data = random_below(4);
          apb_write(MEM_CMD, data, slverr);
          if (!slverr && (data == 0 || data == 3))
            error($sformatf("MEM_CMD write of %0d accepted", data));
        end
        8: begin
          data = 12'h080 + 12'(4 * random_below(900));
          if (random_below(2)) begin
            apb_read(data[11:0], data, slverr);
            if (!slverr || data !== 0)
              error($sformatf("an unmapped read gives 0x%08h with slverr %0d", data, slverr));
          end else begin
            apb_write(data[11:0], random32(), slverr);
            if (!slverr)
              error("an unmapped write ends without apb_pslverr");
          end
        end
        9: begin
          apb_write(chance(50) ? ID : MEM_RDATA + 12'(4 * random_below(8)), random32(), slverr);
          if (slverr)
            error("a write to a read-only register ends with apb_pslverr");
        end
        default: if (random_apb_config)
          // initialization too: the core reset that follows drops it
          apb_write(CTRL, {30'b0, chance(20), 1'(random32())}, slverr);
      endcase
    endtask

    static task random_apb_traffic();
      // point the memory commands away from the taps, which later symbols use
      reg_write(MEM_ADDR, {21'b0, 3'(MEM_COV), 8'h00});
      while (random_apb_on)
        random_register_access();
    endtask

    static task random_core_traffic(int cycles);
      logic [127:0] entry;
      source_random = 1'b1;
      source_on = 1'b1;
      check_on = 1'b0;
      est_stall = 50;
      for (int n = 0; n < cycles; n += 64) begin
        if (chance(15)) begin
          entry = {random32(), random32(), random32(), random32()};
          entry[63:60] = 0;
          entry[3:0] = chance(80) ? 4'b0011 : entry[3:0];
          entry[40:32] = 9'(random_below(chance(90) ? 12 : 300));
          entry[56:48] = 9'(random_below(273));
          random_tag = {entry[15:11], entry[10:7]};
          pulse_start(entry);
        end
        clk_cycles(64);
      end
      est_stall = 0;
      source_random = 1'b0;
      expect_idle_ready = 1'b0;
    endtask

    // random APB and core traffic together, APB configuration writes included
    static task random_traffic(int cycles);
      random_apb_config = 1'b1;
      random_apb_on = 1'b1;
      fork
        random_apb_traffic();
      join_none
      random_core_traffic(cycles);
      random_apb_on = 1'b0;
    endtask

    static task bring_up();
      logic [31:0] data;
      timer_idle();
      #120;
      core_reset_release();
      apb_reset_release();
      reg_read(ID, data);
      if (data[31:8] !== 24'h434845)
        error($sformatf("ID reads 0x%08h", data));
      lanes = data[7:0];
      $display("FIGURE lanes %0d", lanes);
      powered_up = 1'b1;
      check_apb_reset_values(1'b1);
      settle_after_core_reset();
      expect_reg(STATUS, 32'h7F0F, 32'h0, "STATUS after power-on");
      set_enable(1'b1);
    endtask

    static task finish_run();
      logic [31:0] status;
      reg_read(STATUS, status);
      if (status & STICKY)
        error($sformatf("STATUS 0x%08h at the end of the run: sticky bits left", status));
      read_counters();
      $display("FIGURE tracker_latency %0d", tracker_latency_max);
      end_run();
    endtask

    static task test_workload();
      longint symbol_cycles_max;
      real idle_start;
      bring_up();
      measure = 1'b1;
      load_symbol = 1;
      play_segment("workload", 0);
      clk_cycles(200);
      idle_start = $realtime;
      clk_cycles(6000);
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      play_segment("workload", 1);
      symbol_cycles_max = 0;
      for (int s = 0; s < lasts_taken && s < firsts_taken && s < 8; s++)
        if (last_cycle[s] - first_cycle[s] > symbol_cycles_max)
          symbol_cycles_max = last_cycle[s] - first_cycle[s];
      if (measured_symbols != 3 || lasts_taken != 3 || firsts_taken != 3)
        error($sformatf("workload: %0d symbols measured, %0d first pilots, %0d last estimates", measured_symbols,
                        firsts_taken, lasts_taken));
      $display("FIGURE subband_cycles %0d", subband_cycles_max);
      $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
      $display("FIGURE load_start_ns %0d", longint'(load_start_ns));
      $display("FIGURE load_end_ns %0d", longint'(load_end_ns));
      finish_run();
    endtask

    static task test_stalls();
      int hold_at;
      bit stopped;
      bring_up();
      pilot_stall = 30;
      est_stall = 40;
      play_segment("stalls", 0);
      pilot_stall = 0;
      est_stall = 0;

      // est_ready low long enough to stop the front end at a subband boundary
      load_segment("stalls", 1);
      setup_segment();
      stream_begin();
      hold_at = 500 + random_below(200);
      while (est_pos < hold_at)
        @(posedge clk);
      est_hold = 1'b1;
      clk_cycles(9000);
      stopped = 1'b1;
      for (int i = 0; i < 32; i++) begin
        @(posedge clk);
        stopped &= !pilot_ready;
      end
      if (!stopped || pilot_pos >= pilot_count)
        error($sformatf("pilot_ready still high after est_ready was low for 9000 cycles (pilot %0d of %0d)",
                        pilot_pos, pilot_count));
      est_hold = 1'b0;
      stream_end();
      finish_run();
    endtask

    // The reset falls d clk cycles after the MEM_CMD transfer starts, so that over the sweep it meets
    // the transfer, the request crossing, the access and the acknowledge crossing. Every even d writes
    // a fresh word into tap set 3, which no later symbol uses, and the odd d after it reads the word
    // back, so a write that reports success must have landed.
    static task sweep_core_reset_on_command();
      logic [31:0] status;
      logic [255:0] data;
      logic [63:0] written [64];
      bit used [64];
      int addr;
      bit write;
      bit refused;
      int outcome [3];
      outcome = '{0, 0, 0};
      used = '{default: 1'b0};
      for (int d = 0; d < 48; d++) begin
        addr = 8'hC0 + (7 * (d / 2)) % 64;
        write = d % 2 == 0;
        reg_write(MEM_ADDR, {21'b0, 3'(MEM_TAPS), 8'(addr)});
        if (write) begin
          written[addr - 8'hC0] = {random32(), random32()};
          used[addr - 8'hC0] = 1'b1;
          reg_write(MEM_WDATA, written[addr - 8'hC0][31:0]);
          reg_write(MEM_WDATA + 4, written[addr - 8'hC0][63:32]);
        end
        fork
          apb_write(MEM_CMD, write ? 2 : 1, refused);
          begin
            clk_cycles(d);
            core_reset_assert();
            hold_core_reset();
            core_reset_release();
          end
        join
        poll_status(CMD_BUSY, 1'b0, 400, status);
        if (refused) begin
          outcome[0]++;
          if (status[CMD_DONE])
            error($sformatf("core reset %0d cycles into a refused command: STATUS 0x%08h", d, status));
        end else if (!status[CMD_DONE]) begin
          error($sformatf("core reset %0d cycles into a command: STATUS 0x%08h without cmd_done", d, status));
        end else begin
          outcome[status[CMD_FAILED] ? 1 : 2]++;
        end
        settle_after_core_reset();
        if (refused || status[CMD_FAILED]) begin
          reg_write(MEM_CMD, write ? 2 : 1);
          wait_command("repeated command", status);
        end
        if (!write) begin
          data = '0;
          reg_read(MEM_RDATA, data[31:0]);
          reg_read(MEM_RDATA + 4, data[63:32]);
          if (data[63:0] !== written[addr - 8'hC0])
            error($sformatf("core reset %0d cycles into a tap read: word %0d reads %h, expected %h", d, addr,
                            data[63:0], written[addr - 8'hC0]));
        end
      end
      $display("core reset swept over a command: %0d refused, %0d failed, %0d completed", outcome[0], outcome[1],
               outcome[2]);
      for (int a = 0; a < 64; a++)
        if (used[a])
          expect_word(MEM_TAPS, 8'hC0 + a, 2, {192'b0, written[a]}, "tap after the core reset sweep");
      for (int a = 0; a < 64; a++)
        expect_word(MEM_TAPS, a, 2, {192'b0, tap_mem[a]}, "tap set 0 after the core reset sweep");
    endtask

    // An initialization with a tap write posted behind it, cut by a core reset while the
    // initialization runs: the write ends done and failed, and the initialization is dropped.
    static task core_reset_on_init_and_command();
      logic [31:0] status;
      logic [31:0] data;
      logic [63:0] word;
      word = {random32(), random32()};
      reg_write(CTRL, {30'b0, 1'b1, enabled});
      reg_write(MEM_ADDR, {21'b0, 3'(MEM_TAPS), 8'hF3});
      reg_write(MEM_WDATA, word[31:0]);
      reg_write(MEM_WDATA + 4, word[63:32]);
      reg_write(MEM_CMD, 2);
      reg_read(STATUS, status);
      if (!status[CMD_BUSY] || !status[INIT_BUSY])
        error($sformatf("STATUS 0x%08h: the tap write should wait behind the running initialization", status));
      core_reset_assert();
      hold_core_reset();
      core_reset_release();
      poll_status(CMD_BUSY, 1'b0, 400, status);
      if (!status[CMD_DONE] || !status[CMD_FAILED])
        error($sformatf("STATUS 0x%08h after a core reset cut a command waiting behind an initialization",
                        status));
      reg_read(CTRL, data);
      if (data[1])
        error($sformatf("CTRL 0x%08h: the initialization cut by the core reset is still requested", data));
      settle_after_core_reset();
      reg_write(MEM_CMD, 2);
      wait_command("tap write repeated after the core reset", status);
      expect_word(MEM_TAPS, 8'hF3, 2, {192'b0, word}, "tap write repeated after the core reset");
    endtask

    // Back-to-back CONFIG writes and reads with apb_psel held high, through an APB reset asserted
    // offset pclk cycles into them. Exactly one transfer waits through the reset. A transfer that
    // completes before presetn rises sees the registers as before the reset, and one that completes
    // later sees the reset values and the writes completed since.
    static task burst_through_apb_reset(int offset);
      logic [31:0] value;
      logic [31:0] config_now;
      bit write;
      bit reset_seen;
      bit wiped;
      bit waited_in_reset;
      int waited;
      int straddled;
      reg_read(CONFIG, config_now);
      reset_seen = 1'b0;
      wiped = 1'b0;
      straddled = 0;
      while (apb_owned)
        @(posedge pclk);
      apb_owned = 1'b1;
      fork
        begin
          pclk_cycles(offset);
          apb_reset_assert();
          hold_apb_reset();
          apb_reset_release();
        end
        for (int i = 0; i < 24; i++) begin
          write = i % 2 == 0;
          value = {22'b0, 2'(i / 2), 1'b0, 3'(3 + (i / 2) % 4), 1'b0, 3'(6 - (i / 2) % 4)};
          // with apb_psel still high, the next setup phase follows the completing edge at once
          if (i == 0)
            @(posedge pclk);
          apb_psel_drive = 1'b1;
          apb_penable_drive = 1'b0;
          apb_pwrite_drive = write;
          apb_paddr_drive = CONFIG;
          apb_pwdata_drive = write ? value : random32();
          @(posedge pclk);
          reset_seen |= !presetn;
          waited_in_reset = !presetn;
          apb_penable_drive = 1'b1;
          waited = 0;
          do begin
            @(posedge pclk);
            reset_seen |= !presetn;
            waited_in_reset |= !presetn;
            waited++;
            if (waited > apb_timeout)
              fatal($sformatf("burst through an APB reset: no apb_pready within %0d pclk cycles", apb_timeout));
          end while (!apb_pready);
          if (waited_in_reset && presetn)
            straddled++;
          if (reset_seen && presetn && !wiped) begin
            config_now = 32'h044;
            wiped = 1'b1;
          end
          if (apb_pslverr)
            error($sformatf("burst through an APB reset (offset %0d): transfer %0d ends with apb_pslverr", offset,
                            i));
          if (write)
            config_now = value;
          else if (apb_prdata !== config_now)
            error($sformatf("burst through an APB reset (offset %0d): transfer %0d reads CONFIG 0x%08h, not 0x%08h",
                            offset, i, apb_prdata, config_now));
        end
      join
      apb_psel_drive = 1'b0;
      apb_penable_drive = 1'b0;
      apb_owned = 1'b0;
      if (!wiped || straddled != 1)
        error($sformatf("burst through an APB reset (offset %0d): %0d transfers open across the reset", offset,
                        straddled));
      expect_reg(CONFIG, 32'h377, config_now, "CONFIG after a burst through an APB reset");
    endtask

    static task sweep_apb_reset_on_command();
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] pattern;
      int addr;
      int previous;
      previous = 0;
      expect_word(MEM_TAPS, previous, 2, {192'b0, tap_mem[previous]}, "tap read before the APB reset sweep");
      for (int d = 0; d < 40; d++) begin
        addr = (5 * d) % 64;
        pattern = random32();
        reg_write(MEM_WDATA + 12'(4 * (d % 8)), pattern);
        reg_write(MEM_ADDR, {21'b0, 3'(MEM_TAPS), 8'(addr)});
        reg_write(MEM_CMD, 1);
        clk_cycles(d);
        apb_reset_assert();
        hold_apb_reset();
        apb_reset_release();
        first_access_after_apb_reset();
        // a read that the core had taken may still finish, but must neither report nor land
        poll_status(CMD_BUSY, 1'b0, 400, status);
        pclk_cycles(40);
        reg_read(STATUS, status);
        if (status & STICKY)
          error($sformatf("APB reset %0d cycles after a command: STATUS 0x%08h", d, status));
        expect_reg(MEM_ADDR, 32'h7FF, {21'b0, 3'(MEM_TAPS), 8'(addr)}, "MEM_ADDR through the APB reset");
        expect_reg(MEM_WDATA + 12'(4 * (d % 8)), 32'hFFFF_FFFF, pattern, "MEM_WDATA through the APB reset");
        reg_read(MEM_RDATA, data);
        if (data !== tap_mem[previous][31:0] && data !== tap_mem[addr][31:0])
          error($sformatf("APB reset %0d cycles after a tap read: MEM_RDATA0 0x%08h is neither word %0d nor %0d", d,
                          data, previous, addr));
        previous = (5 * d + 17) % 64;
        expect_word(MEM_TAPS, previous, 2, {192'b0, tap_mem[previous]},
                    $sformatf("tap read after APB reset sweep %0d", d));
      end
      check_apb_reset_values(1'b0);
    endtask

    // commands posted while an initialization runs are served after it
    static task commands_behind_init();
      logic [255:0] earlier;
      logic [255:0] basis;
      logic [31:0] status;
      logic [31:0] data;
      int tries;
      mem_read(MEM_COV, 30, 8, earlier);
      if (earlier == 0)
        error("covariance word 30 is still 0 after the symbols, so the read behind the init proves nothing");
      reg_write(CTRL, {30'b0, 1'b1, enabled});
      reg_write(MEM_ADDR, {21'b0, 3'(MEM_COV), 8'd30});
      reg_write(MEM_CMD, 1);
      reg_read(CTRL, data);
      if (!data[1])
        error("CTRL.init reads 0 while a command waits behind the initialization");
      wait_command("read behind the initialization", status);
      expect_word(MEM_COV, 30, 8, 256'b0, "covariance word read behind the initialization");

      basis = {8{random32()}};
      reg_write(CTRL, {30'b0, 1'b1, enabled});
      mem_write(MEM_BASIS, 5, basis, 8);
      tries = 0;
      do begin
        reg_read(CTRL, data);
        tries++;
        if (tries > 5000)
          fatal("CTRL.init still reads 1 after 5000 reads");
      end while (data[1]);
      expect_word(MEM_BASIS, 5, 8, basis, "basis word written behind the initialization");
      expect_word(MEM_BASIS, 6, 8, {224'b0, 32'h0000_7FFF} | {96'b0, 32'h0000_7FFF, 96'b0},
                  "basis word 6 after the initialization");
    endtask

    static task test_resets();
      logic [31:0] status;
      logic [31:0] data;
      logic [63:0] new_tap;
      bit slverr;
      bring_up();
      play_segment("resets", 0);

      // long core reset in mid-traffic
      load_segment("resets", 1);
      setup_segment();
      stream_begin();
      while (est_pos < 300)
        @(posedge clk);
      core_reset_assert();
      clk_cycles(40);
      refused_during_core_reset();
      clk_cycles(20);
      core_reset_release();
      first_access_after_core_reset();
      settle_after_core_reset();
      play_segment("resets", 2);

      // APB reset in mid-traffic, with an access that opens during the reset
      load_segment("resets", 3);
      setup_segment();
      stream_begin();
      while (starts_issued < start_count || pilot_pos < pilot_count - 20)
        @(posedge clk);
      apb_reset_assert();
      pclk_cycles(6);
      fork
        begin
          apb_read(ID, data, slverr);
          if (slverr || data[31:8] !== 24'h434845)
            error($sformatf("ID reads 0x%08h (slverr %0d) in an access open across the APB reset", data, slverr));
        end
        begin
          pclk_cycles(14);
          apb_reset_release();
        end
      join
      check_apb_reset_values(1'b0);
      stream_end();
      set_enable(1'b1);

      // the core keeps its copy of CONFIG through the APB reset
      play_segment("resets", 4);

      // random traffic, then the core reset alone at its minimum length
      random_traffic(3000);
      core_reset_assert();
      hold_core_reset();
      core_reset_release();
      first_access_after_core_reset();
      while (apb_owned)
        @(posedge pclk);
      settle_after_core_reset();
      set_enable(1'b1);
      play_segment("resets", 5);

      // random register traffic, then the APB reset alone at its minimum length, while symbols run
      load_segment("resets", 6);
      setup_segment();
      stream_begin();
      while (starts_issued < start_count || pilot_pos < pilot_count - 40)
        @(posedge clk);
      random_apb_config = 1'b0;
      random_apb_on = 1'b1;
      fork
        random_apb_traffic();
      join_none
      clk_cycles(300 + random_below(300));
      random_apb_on = 1'b0;
      while (apb_owned)
        @(posedge pclk);
      apb_reset_assert();
      hold_apb_reset();
      apb_reset_release();
      first_access_after_apb_reset();
      check_apb_reset_values(1'b0);
      stream_wait();
      poll_status(CMD_BUSY, 1'b0, 400, status);
      stream_end();
      set_enable(1'b1);

      // random traffic, then both resets together at their minimum lengths
      random_traffic(2000);
      while (apb_owned)
        @(posedge pclk);
      core_reset_assert();
      apb_reset_assert();
      fork
        begin
          hold_core_reset();
          core_reset_release();
        end
        begin
          hold_apb_reset();
          apb_reset_release();
        end
      join
      first_access_after_apb_reset();
      check_apb_reset_values(1'b1);
      settle_after_core_reset();
      set_enable(1'b1);
      play_segment("resets", 7);

      // either reset at each cycle of a posted command's handshake
      load_segment("resets", 0);
      sweep_core_reset_on_command();
      sweep_apb_reset_on_command();
      for (int offset = 0; offset < 8; offset++)
        burst_through_apb_reset(offset);
      set_enable(1'b1);
      write_config(32'h054, 32'h054);

      // a tap write posted while a symbol runs, then the core reset
      load_segment("resets", 8);
      setup_segment();
      stream_begin();
      while (est_pos < 100)
        @(posedge clk);
      new_tap = 64'h0123_4567_89AB_CDEF ^ {random32(), random32()};
      reg_write(MEM_ADDR, {21'b0, 3'(MEM_TAPS), 8'hC5});
      reg_write(MEM_WDATA, new_tap[31:0]);
      reg_write(MEM_WDATA + 4, new_tap[63:32]);
      reg_write(MEM_CMD, 2);
      clk_cycles(300);
      reg_read(STATUS, status);
      if (!status[CMD_BUSY] || !status[BUSY])
        error($sformatf("STATUS 0x%08h: the tap write should wait behind the running symbol", status));
      refused_while_command_waits();
      core_reset_assert();
      hold_core_reset();
      core_reset_release();
      poll_status(CMD_BUSY, 1'b0, 400, status);
      if (!status[CMD_DONE] || !status[CMD_FAILED])
        error($sformatf("STATUS 0x%08h after the core reset: the pending command should end done and failed",
                        status));
      settle_after_core_reset();
      expect_reg(TRACKER_LATENCY, 32'hFF00, 32'h0, "largest tracker latency after the core reset");
      reg_write(MEM_CMD, 2);
      wait_command("repeated tap write", status);
      expect_word(MEM_TAPS, 8'hC5, 2, {192'b0, new_tap}, "repeated tap write");
      core_reset_on_init_and_command();
      play_segment("resets", 9);
      config_through_core_reset();
      finish_run();
    endtask

    // From idle every root gate is closed, so the core reset reaches the estimate port only at the
    // first edge through the reopened datapath gate. That is the fifth clk edge after rst_n falls,
    // or the sixth with a metastable first stage, so the port holds its last estimate up to the
    // fourth edge. A gate left open would let the reset through one edge earlier.
    static task core_reset_from_idle();
      logic [143:0] held;
      clk_cycles(40);
      held = {est_valid, est_last, est_port, est_sc, est_data};
      if (held[143] || !held[142])
        fatal("the estimate port should hold the last estimate of a symbol before the core reset from idle");
      core_reset_assert();
      @(negedge clk);
      for (int count = 1; count <= 6; count++) begin
        @(negedge clk);
        if (count <= 4 && {est_valid, est_last, est_port, est_sc, est_data} !== held)
          error($sformatf("estimate port changed at clk edge %0d after rst_n fell from idle", count));
        if (count == 6 && est_valid)
          error("est_valid high at the sixth clk edge after rst_n fell from idle");
      end
    endtask

    // CONFIG written once the APB side has seen the core reset, so that it is sent only after the
    // reset, and a start soon after the reset
    static task config_through_core_reset();
      logic [31:0] status;
      bit slverr;
      load_segment("resets", 10);
      core_reset_from_idle();
      poll_status(CORE_RESET, 1'b1, 20, status);
      apb_write(CONFIG, info_mem[4], slverr);
      if (slverr)
        error("CONFIG write ends with apb_pslverr while the core is in reset");
      hold_core_reset();
      core_reset_release();
      // the start is sampled at the fourth clk edge after rst_n rises
      clk_cycles(2);
      stream_begin();
      wait_core_ready();
      poll_status(CFG_BUSY, 1'b0, 400, status);
      expect_reg(CONFIG, 32'h377, info_mem[4], "CONFIG written during the core reset");
      stream_end();
    endtask

    // Both resets at their minimum lengths, presetn released first. With presetn_first, rst_n falls
    // only as presetn rises.
    static task reset_pair(bit presetn_first, bit asserted);
      if (!asserted && !presetn_first)
        core_reset_assert();
      if (!asserted)
        apb_reset_assert();
      if (presetn_first) begin
        hold_apb_reset();
        fork
          core_reset_assert();
          apb_reset_release();
        join
        fork
          hold_core_reset();
          first_access_after_apb_reset();
        join
      end else begin
        fork
          hold_core_reset();
          begin
            hold_apb_reset();
            apb_reset_release();
            first_access_after_apb_reset();
          end
        join
      end
      clk_cycles(10);
      core_reset_release();
    endtask

    // Power-up in the reset order that the run names, then again after random traffic. The order
    // the specification asks for has rst_n asserted no later than presetn, so +presetn_first runs
    // outside it.
    static task test_power_up();
      bit presetn_first;
      presetn_first = $test$plusargs("presetn_first");
      timer_idle();

      // power-up, both resets low from the start unless presetn goes first
      if (presetn_first) begin
        rst_n_drive = 1'b1;
        rst_n = 1'b1;
      end
      reset_pair(presetn_first, 1'b1);
      powered_up = 1'b1;
      check_apb_reset_values(1'b1);
      settle_after_core_reset();
      expect_reg(STATUS, 32'h7F0F, 32'h0, "STATUS after power-up");
      set_enable(1'b1);
      play_segment("power_up", 0);
      expect_reg(CONFIG, 32'h377, info_mem[5], "CONFIG after the first symbols");

      // random traffic, then the same order at the minimum lengths
      random_traffic(2000);
      while (apb_owned)
        @(posedge pclk);
      reset_pair(presetn_first, 1'b0);
      first_access_after_core_reset();
      check_apb_reset_values(1'b1);
      settle_after_core_reset();
      set_enable(1'b1);
      play_segment("power_up", 1);
      expect_reg(ID, 32'hFFFF_FF00, 32'h4348_4500, "ID after the second reset pair");
      finish_run();
    endtask

  endclass


  always @(posedge pclk)
    if ($realtime > watchdog_ns)
      Bench::fatal($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (pilot_valid && pilot_ready) begin
      if (!source_random) begin
        if (pilot_first && firsts_taken < 8)
          first_cycle[firsts_taken] = cycle;
        if (pilot_first)
          firsts_taken++;
        pilot_pos++;
      end
    end
    if (!source_on) begin
      pilot_valid <= 1'b0;
    end else if (pilot_valid && !pilot_ready) begin
      // a source holds its offer until it is taken
    end else if (source_random) begin
      pilot_valid <= chance(70);
      pilot_data <= {random32(), random32(), random32()};
      pilot_first <= chance(4);
      {pilot_slot, pilot_symbol} <= chance(70) ? random_tag : 9'(random32());
    end else if (pilot_pos < pilot_count && !chance(pilot_stall)) begin
      {pilot_symbol, pilot_slot, pilot_first, pilot_data} <= pilot_mem[pilot_pos];
      pilot_valid <= 1'b1;
    end else begin
      pilot_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (powered_up && est_valid && est_ready)
      Bench::estimate_taken();
    est_ready <= powered_up && !est_hold && !chance(est_stall);
  end

  always @(posedge clk) begin
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
    // judged from half the minimum length on, once the power-on reset has acted
    if (powered_up && core_reset_cycles >= CORE_RESET_CLK / 2 && (pilot_ready || est_valid))
      Bench::error($sformatf("pilot_ready %0d est_valid %0d while the core is in reset", pilot_ready, est_valid));
    if (expect_idle_ready && rst_n && pilot_ready)
      Bench::error("pilot_ready high while no symbol has started");
  end

  always @(posedge pclk) begin
    apb_reset_cycles <= presetn ? 0 : apb_reset_cycles + 1;
    if (powered_up && apb_reset_cycles >= APB_RESET_PCLK / 2 && apb_pready)
      Bench::error("apb_pready high while the APB side is in reset");
  end


  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($test$plusargs("test_mode"))
      test_mode = 1'b1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    case (test_name)
      "workload": begin
        watchdog_ns = 1.0e6;
        Bench::test_workload();
      end
      "masks": begin
        watchdog_ns = 4.0e5;
        Bench::bring_up();
        Bench::play_case("masks");
        Bench::finish_run();
      end
      "errors": begin
        watchdog_ns = 4.0e5;
        Bench::bring_up();
        Bench::refused_accesses();
        Bench::play_case("errors");
        Bench::finish_run();
      end
      "stalls": begin
        watchdog_ns = 4.0e5;
        Bench::test_stalls();
      end
      "resets": begin
        watchdog_ns = 4.0e5;
        Bench::test_resets();
      end
      "idle": begin
        watchdog_ns = 4.0e5;
        Bench::bring_up();
        Bench::play_case("idle");
        Bench::commands_behind_init();
        Bench::finish_run();
      end
      "tracker": begin
        watchdog_ns = 4.0e5;
        Bench::bring_up();
        Bench::play_case("tracker");
        Bench::finish_run();
      end
      "starts": begin
        watchdog_ns = 4.0e5;
        Bench::bring_up();
        Bench::play_case("starts");
        Bench::finish_run();
      end
      "power_up": begin
        watchdog_ns = 4.0e5;
        Bench::test_power_up();
      end
      default: Bench::fatal($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
