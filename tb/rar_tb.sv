`timescale 1ns/1ps

module rar_tb;

  localparam int LANES = 4;
  localparam int SLOTS = 64;
  localparam int BLOCK_SAMPLES = 256;
  localparam int SYMBOL_SAMPLES = 60;
  localparam real ADC_PERIOD = 666.667;
  localparam real ADC_INPUT_DELAY = 270.0;
  localparam real SPI_PERIOD = 50.0;

  // at 30 ns the core takes a request 60 to 90 ns after its spi_sck edge, past the next rising edge of a
  // read frame, so a held request that moves with later edges is executed wrongly
  localparam real SLOW_CORE_PERIOD = 30.0;

  // sample 0 is the word on the bus at the fifth rising adc_clk edge with rst_n high
  localparam int SAMPLE0_EDGE = 5;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_RESET = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] REG_IRQ_MASK = 16'h0004;
  localparam logic [15:0] REG_CONTROL = 16'h0005;
  localparam logic [15:0] REG_DWELL_BLOCKS = 16'h0006;
  localparam logic [15:0] REG_FSTEP = 16'h0007;
  localparam logic [15:0] REG_TSTEP = 16'h0008;
  localparam logic [15:0] REG_FRAME_SYMBOLS = 16'h0009;
  localparam logic [15:0] REG_BIN_SYMBOLS = 16'h000A;
  localparam logic [15:0] REG_UW = 16'h000B;
  localparam logic [15:0] REG_UW_THRESHOLD = 16'h000C;
  localparam logic [15:0] REG_CENTRE_THRESHOLD = 16'h000D;
  localparam logic [15:0] REG_LOCK_THRESHOLD = 16'h000E;
  localparam logic [15:0] REG_MSG_SYMBOLS = 16'h000F;
  localparam logic [15:0] REG_FE_CTRL = 16'h0010;
  localparam logic [15:0] REG_LOCK_DWELLS = 16'h0011;
  localparam logic [15:0] REG_LOCK = 16'h0012;
  localparam logic [15:0] REG_MESSAGE = 16'h0013;
  localparam logic [15:0] REG_BIST = 16'h0014;
  localparam logic [15:0] REG_BLOCK_STATS = 16'h0015;
  localparam logic [15:0] REG_BLOCK_COUNT = 16'h0016;
  localparam logic [15:0] REG_SEARCH_CENTRE = 16'h0020;
  localparam logic [15:0] REG_ACTIVE_CENTRE = 16'h0030;
  localparam logic [15:0] REG_CANDIDATE = 16'h0040;
  localparam logic [15:0] REG_METRIC = 16'h1000;
  localparam logic [15:0] REG_MESSAGE_BUFFER = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h52415202;

  // pins
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [7:0] adc_i = 8'h00;
  logic [7:0] adc_q = 8'h00;
  logic [1:0] test_mode = 2'b00;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire [6:0] fe_ctrl;
  wire [1:0] fe_status;
  wire spi_miso;
  wire irq;
  wire [1:0] scan_out;

  ingleton_rar dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .fe_ctrl   (fe_ctrl),
    .fe_status (fe_status),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // asynchronous resets act on an edge, and a level held from time zero gives none, so rst_n falls and
  // spi_cs_n rises once before any clock edge to clear a random start
  initial begin
    #0.5;
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    #0.5;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
  end

  // result bookkeeping
  int errors = 0;
  string first_failure = "";
  string test_name = "workload";
  string then_name = "";

  // a test that passes returns while +then still names tests, and the next follows
  task automatic finish_run();
    if (errors == 0 && then_name != "")
      return;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_failure);
    $finish;
  endtask

  task automatic fail(input string reason);
    string line;
    line = $sformatf("%s (at %0d ns)", reason, $time);
    if (errors == 0)
      first_failure = line;
    errors++;
    $display("check failed: %s", line);
    if (errors >= 8)
      finish_run();
  endtask

  task automatic expect_value(input string what, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected)
      fail($sformatf("%s: expected %08h, read %08h", what, expected, value));
  endtask

  // clocks
  real core_period = 8.333;
  real adc_period = ADC_PERIOD;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(adc_period / 2.0);
      adc_clk = ~adc_clk;
    end
  end

  // adc bus
  typedef enum int {SOURCE_ZERO, SOURCE_CONSTANT, SOURCE_RANDOM, SOURCE_VECTORS} source_t;
  source_t adc_source = SOURCE_ZERO;
  logic [15:0] adc_constant = 16'h0000;
  logic [16:0] adc_words [0:65535];
  int release_edges = 0;
  int presented = -1000;

  // block completions in core_clk cycles
  int core_cycles = 0;
  int completed_blocks = 0;
  int completion_cycle = 0;

  always @(posedge core_clk)
    core_cycles++;

  // the word driven after edge k is registered on edge k + 1
  // Block b completes on edge 256 (b + 1) + 5, where sample 255 is written and block_flag toggles.
  initial begin
    forever begin
      @(posedge adc_clk);
      if (rst_n) begin
        release_edges++;
        if (release_edges > SAMPLE0_EDGE && release_edges % BLOCK_SAMPLES == SAMPLE0_EDGE) begin
          completed_blocks = (release_edges - SAMPLE0_EDGE) / BLOCK_SAMPLES;
          completion_cycle = core_cycles;
        end
      end
      #(ADC_INPUT_DELAY);
      presented = release_edges - SAMPLE0_EDGE + 1;
      case (adc_source)
        SOURCE_ZERO:
          {adc_i, adc_q} = 16'h0000;
        SOURCE_CONSTANT:
          {adc_i, adc_q} = adc_constant;
        SOURCE_RANDOM:
          {adc_i, adc_q} = 16'($urandom);
        SOURCE_VECTORS:
          if (presented >= 0 && presented < 65536 && !adc_words[presented][16])
            {adc_i, adc_q} = adc_words[presented][15:0];
          else
            {adc_i, adc_q} = 16'h0000;
      endcase
    end
  end

  task automatic wait_sample(input int number);
    wait (presented >= number);
  endtask

  // spi host, mode 0
  int spi_frames = 0;
  real spi_gap = 75.0;

  task automatic spi_frame(input int length, input logic [63:0] mosi_word, output logic [63:0] miso_word);
    miso_word = '0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_word[length - 1];
    #(SPI_PERIOD / 2.0);
    for (int k = length - 1; k >= 0; k--) begin
      miso_word[k] = spi_miso;
      spi_sck = 1'b1;
      #(SPI_PERIOD / 2.0);
      spi_sck = 1'b0;
      // spi_cs_n rises on the falling edge after the last bit, the earliest the host may
      if (k > 0)
        spi_mosi = mosi_word[k - 1];
      else
        spi_cs_n = 1'b1;
      #(SPI_PERIOD / 2.0);
    end
    spi_mosi = 1'b0;
    spi_frames++;
    #(spi_gap);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] miso_word;
    spi_frame(56, {8'h00, 8'h01, address, data}, miso_word);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] miso_word;
    spi_frame(64, {8'h02, address, 8'h00, 32'h00000000}, miso_word);
    data = miso_word[31:0];
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi_read(address, value);
    expect_value($sformatf("%s (address %04h)", what, address), value, expected);
  endtask

  task automatic check_field(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (address %04h): expected %08h under mask %08h, read %08h", what, address, expected, mask,
                     value));
  endtask

  // chip start
  real release_time = 0.0;

  task automatic start_chip(input logic [1:0] mode);
    test_mode = mode;
    scan_en = 1'b0;
    scan_in = 2'b00;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    repeat (3) @(posedge adc_clk);

    // release in the low phase of adc_clk, away from every edge of it
    @(negedge adc_clk);
    #(101.3);
    release_edges = 0;
    release_time = $realtime;
    rst_n = 1'b1;
    #(500.0);
  endtask

  task automatic start_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog expired after %0.0f ns", limit_ns));
        finish_run();
      end
    join_none
  endtask

  // status and counters
  task automatic check_no_overrun(input string what);
    check_field(REG_STATUS, 32'h00000004, 32'h0, {what, ": STATUS.overrun"});
    check_field(REG_IRQ_STATUS, 32'h00000008, 32'h0, {what, ": IRQ_STATUS.overrun"});
  endtask

  task automatic check_block_count(input int delivered, input int processed, input string what);
    check_read(REG_BLOCK_COUNT, {16'(delivered), 16'(processed)}, {what, ": BLOCK_COUNT"});
  endtask

  task automatic check_slot_updates(input string what);
    check_field(REG_BLOCK_STATS, 32'h03FF0000, 32'(LANES * SLOTS) << 16, {what, ": BLOCK_STATS slot updates"});
  endtask

  // model vectors
  // An action word holds the block (63:48), the address (47:32) and the data (31:0). A read's value must equal
  // the data, and address bit 15 makes the action a write of the data. Address 7FFF is a marker of the kind in
  // data 15:0: 1 and 2 print the peak load window, 3 ends the run, and 4 starts the following actions of the
  // block at the sample in data 31:16. Each block's actions start at sample 32 otherwise.
  localparam logic [15:0] ACTION_MARKER = 16'h7FFF;
  localparam int ACTION_START = 32;

  logic [47:0] register_words [0:1023];
  logic [63:0] action_words [0:16383];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (adc_words[n])
      adc_words[n] = 17'h10000;
    foreach (register_words[n])
      register_words[n] = '1;
    foreach (action_words[n])
      action_words[n] = '1;
    if (!file_exists({folder, "registers.mem"}) || !file_exists({folder, "adc.mem"})
        || !file_exists({folder, "actions.mem"})) begin
      fail($sformatf("missing vector file in %s (registers.mem, adc.mem, actions.mem)", folder));
      finish_run();
    end
    $readmemh({folder, "registers.mem"}, register_words);
    $readmemh({folder, "adc.mem"}, adc_words);
    $readmemh({folder, "actions.mem"}, action_words);
  endtask

  task automatic write_configuration();
    for (int k = 0; k < $size(register_words); k++) begin
      if (register_words[k] == '1)
        break;
      spi_write(register_words[k][47:32], register_words[k][31:0]);
    end
    if (presented >= BLOCK_SAMPLES)
      fail("configuration writes did not finish before block 0 completed");
  endtask

  task automatic report_figures();
    logic [31:0] stats;
    logic [31:0] count;
    spi_read(REG_BLOCK_STATS, stats);
    spi_read(REG_BLOCK_COUNT, count);
    $display("FIGURE hypotheses_per_block %0d", stats[25:16]);
    $display("FIGURE block_cycles %0d", stats[14:0]);
    $display("blocks delivered %0d, processed %0d", count[31:16], count[15:0]);
    if (stats[25:16] != 10'(LANES * SLOTS))
      fail($sformatf("slot updates in the last block: %0d, expected %0d", stats[25:16], LANES * SLOTS));
    if (stats[14:0] == 15'd0 || stats[14:0] >= 15'(BLOCK_SAMPLES * 80))
      fail($sformatf("longest block span %0d cycles is not within a block", stats[14:0]));
    if (count[31:16] != count[15:0])
      fail($sformatf("blocks delivered %0d and processed %0d differ", count[31:16], count[15:0]));
  endtask

  task automatic play_actions();
    int block;
    int start;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    block = -1;
    for (int k = 0; k < $size(action_words); k++) begin
      if (action_words[k] == '1)
        break;
      if (int'(action_words[k][63:48]) != block)
        start = ACTION_START;
      block = int'(action_words[k][63:48]);
      address = action_words[k][47:32];
      data = action_words[k][31:0];
      if (address == ACTION_MARKER && data[15:0] == 16'd4) begin
        start = int'(data[31:16]);
        continue;
      end
      wait_sample(BLOCK_SAMPLES * block + start);
      if (address == ACTION_MARKER) begin
        case (data)
          32'd1: $display("FIGURE peak_start_ns %0d", $time);
          32'd2: $display("FIGURE peak_end_ns %0d", $time);
          32'd3: return;
          default: fail($sformatf("unknown marker %08h in block %0d", data, block));
        endcase
      end else if (address[15]) begin
        spi_write({1'b0, address[14:0]}, data);
      end else begin
        spi_read(address, value);
        if (value !== data)
          fail($sformatf("block %0d address %04h: expected %08h, read %08h", block, address, data, value));
      end
      if (presented >= BLOCK_SAMPLES * (block + 1))
        fail($sformatf("actions of block %0d ran past the end of the block", block));
    end
  endtask

  // unique-word interrupt latency
  // The first detection of the message run ends on sample 93 of slot 36 in block 13. The reads of a block start
  // 16 cycles after its acceptance, so sample 0 of slot 0 reaches the lanes 7 + 16 cycles after the adc_clk edge
  // that completes the block, that sample 36 x 256 + 93 cycles later, and lane 0, the soft combiner and the
  // interrupt register take 13 more. Lane 0 alone feeds the detection, so a lane that runs out of step with the
  // others moves the interrupt by whole cycles and no metric shows it.
  localparam int UW_IRQ_BLOCK = 13;
  localparam int UW_IRQ_CYCLES = 7 + 16 + 36 * BLOCK_SAMPLES + 93 + 13;

  bit uw_irq_seen = 1'b0;
  bit uw_write_seen = 1'b0;

  task automatic watch_uw_interrupt();
    int block;
    int cycles;
    do
      @(negedge core_clk);
    while (irq !== 1'b1);
    block = completed_blocks - 1;
    cycles = core_cycles - completion_cycle;
    uw_irq_seen = 1'b1;
    $display("unique-word interrupt %0d cycles after block %0d completed", cycles, block);
    if (block != UW_IRQ_BLOCK || cycles != UW_IRQ_CYCLES)
      fail($sformatf("unique-word interrupt %0d cycles after block %0d completed, expected %0d after block %0d",
                     cycles, block, UW_IRQ_CYCLES, UW_IRQ_BLOCK));
  endtask

  // the watchdog allows 64 blocks, or eight past the last action where a case runs longer
  task automatic run_vectors(input string name);
    int blocks;
    load_vectors(name);
    blocks = 64;
    foreach (action_words[k])
      if (action_words[k] != '1 && int'(action_words[k][63:48]) + 8 > blocks)
        blocks = int'(action_words[k][63:48]) + 8;
    start_watchdog(real'(blocks) * BLOCK_SAMPLES * ADC_PERIOD);
    adc_source = SOURCE_VECTORS;
    start_chip(2'b00);
    write_configuration();
    if (name == "message") begin
      spi_write(REG_IRQ_MASK, 32'h00000002);
      fork
        watch_uw_interrupt();
      join_none
    end
    if (name == "uw_write")
      fork
        watch_uw_write();
      join_none
    play_actions();
    if (name == "message" && !uw_irq_seen)
      fail("no unique-word interrupt in the message run");
    if (name == "uw_write" && !uw_write_seen)
      fail("the UW write of the uw_write run was not seen");
    report_figures();
    finish_run();
  endtask

  // spi access to every register class
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [31:0] first;
    logic [31:0] second;
  } rw_register_t;

  rw_register_t rw_registers [$];

  task automatic add_rw(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] reset_value,
                        input logic [31:0] first, input logic [31:0] second);
    rw_register_t entry;
    entry.address = address;
    entry.mask = mask;
    entry.reset_value = reset_value;
    entry.first = first;
    entry.second = second;
    rw_registers.push_back(entry);
  endtask

  // both patterns keep every field legal, and the bits above a field are written as ones
  task automatic build_rw_table();
    add_rw(REG_IRQ_MASK, 32'h0000003F, 32'h00000000, 32'hFFFFFFF5, 32'hFFFFFFEA);
    add_rw(REG_DWELL_BLOCKS, 32'h000000FF, 32'h00000004, 32'hFFFFFF5A, 32'hFFFFFFA5);
    add_rw(REG_FSTEP, 32'h0000FFFF, 32'h00000400, 32'hFFFF8E71, 32'hFFFF718E);
    add_rw(REG_TSTEP, 32'h0000003F, 32'h00000007, 32'hFFFFFF2A, 32'hFFFFFF15);
    add_rw(REG_FRAME_SYMBOLS, 32'h00000FFF, 32'h00000800, 32'hFFFFFAAA, 32'hFFFFF555);
    add_rw(REG_BIN_SYMBOLS, 32'h000007FF, 32'h00000040, 32'hFFFFFD55, 32'hFFFFFAAA);
    add_rw(REG_UW, 32'hFFFFFFFF, 32'h00000000, 32'hA5C35A3C, 32'h5A3CA5C3);
    add_rw(REG_UW_THRESHOLD, 32'h0000003F, 32'h0000001C, 32'hFFFFFF2A, 32'hFFFFFF15);
    add_rw(REG_CENTRE_THRESHOLD, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h5A3CA5C3, 32'hA5C35A3C);
    add_rw(REG_LOCK_THRESHOLD, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hC3A53C5A, 32'h3C5AC3A5);
    add_rw(REG_MSG_SYMBOLS, 32'h000001FF, 32'h00000100, 32'hFFFFFF00, 32'hFFFFFEAA);
    add_rw(REG_FE_CTRL, 32'h0000007F, 32'h00000000, 32'hFFFFFF55, 32'hFFFFFFAA);
    add_rw(REG_LOCK_DWELLS, 32'h000000FF, 32'h00000008, 32'hFFFFFF5A, 32'hFFFFFFA5);
    for (int lane = 0; lane < LANES; lane++) begin
      add_rw(REG_SEARCH_CENTRE + 16'(2 * lane), 32'h003FFFFF, 32'h00000000,
             32'hFFEA5A5A ^ 32'(lane), 32'hFFD5A5A5 ^ 32'(lane << 8));
      add_rw(REG_SEARCH_CENTRE + 16'(2 * lane + 1), 32'h00000FFF, 32'h00000000,
             32'hFFFFF5A5 ^ 32'(lane), 32'hFFFFFA5A ^ 32'(lane));
    end
  endtask

  // reading the non-RW words between RW ones catches a stale MSB from the previous frame
  task automatic check_all_registers(input int pattern, input string what);
    logic [31:0] expected;
    foreach (rw_registers[k]) begin
      case (pattern)
        0: expected = rw_registers[k].reset_value;
        1: expected = rw_registers[k].first & rw_registers[k].mask;
        default: expected = rw_registers[k].second & rw_registers[k].mask;
      endcase
      check_read(rw_registers[k].address, expected, what);
      if (k % 4 == 3)
        check_read(REG_ID, ID_VALUE, {what, ": ID"});
    end
    check_read(REG_RESET, 32'h0, {what, ": RESET"});
    check_read(REG_CONTROL, 32'h0, {what, ": CONTROL"});
  endtask

  task automatic check_address_bits(input logic [15:0] base, input int bits, input string what);
    check_read(base, 32'h0, what);
    for (int k = 0; k < bits; k++)
      check_read(base + 16'(1 << k), 32'h0, what);
    check_read(base + 16'((1 << bits) - 1), 32'h0, what);
  endtask

  // the update toggle crosses in three adc_clk edges
  task automatic check_fe_ctrl(input logic [6:0] expected, input string what);
    repeat (5) @(posedge adc_clk);
    if (fe_ctrl !== expected)
      fail($sformatf("fe_ctrl %s: expected %02h, read %02h", what, expected, fe_ctrl));
  endtask

  task automatic write_all_registers(input int pattern);
    foreach (rw_registers[k])
      spi_write(rw_registers[k].address, pattern == 1 ? rw_registers[k].first : rw_registers[k].second);
  endtask

  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] window;
    int pattern_block;
    start_watchdog(8.0 * BLOCK_SAMPLES * ADC_PERIOD);
    adc_source = SOURCE_RANDOM;
    start_chip(2'b00);
    build_rw_table();

    // reset values, before block 0 completes
    check_read(REG_ID, ID_VALUE, "ID after reset");
    spi_read(REG_STATUS, value);
    while (value[0]) begin
      expect_value("STATUS during initialization", value, 32'h00000001);
      spi_read(REG_STATUS, value);
    end
    expect_value("STATUS after initialization", value, 32'h00000000);
    check_all_registers(0, "reset value");
    check_read(REG_BLOCK_STATS, 32'h0, "BLOCK_STATS after reset");
    check_read(REG_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after reset");
    if (presented >= BLOCK_SAMPLES)
      fail("reset value reads took longer than block 0");

    // one-block dwells, so that the first dwell ends while block 1 is captured
    spi_write(REG_DWELL_BLOCKS, 32'd1);
    check_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    check_read(REG_LOCK, 32'h0, "LOCK after reset");
    check_read(REG_MESSAGE, 32'h0, "MESSAGE after reset");
    check_read(REG_BIST, 32'h0, "BIST in func");
    for (int k = 0; k < 2 * LANES; k++)
      check_read(REG_ACTIVE_CENTRE + 16'(k), 32'h0, "ACTIVE_CENTRE");
    for (int k = 0; k < 16; k++)
      check_read(REG_CANDIDATE + 16'(k), 32'h0, "CANDIDATE with no metric");

    // the initialization pass zeros both banks and both message buffers
    // The run starts from random SRAM contents, so every address bit is read once set.
    check_address_bits(REG_METRIC, 10, "METRIC after initialization");
    check_address_bits(REG_MESSAGE_BUFFER, 8, "MESSAGE_BUFFER after initialization");
    spi_write(REG_CONTROL, 32'h00000001);
    check_address_bits(REG_MESSAGE_BUFFER, 8, "MESSAGE_BUFFER after initialization and a swap");

    // unmapped addresses
    check_read(16'h0017, 32'h0, "unmapped");
    check_read(16'h002C, 32'h0, "unmapped");
    check_read(16'h0050, 32'h0, "unmapped");
    check_read(16'h0FFF, 32'h0, "unmapped");
    check_read(16'h7FFF, 32'h0, "unmapped");
    check_read(16'hFFFF, 32'h0, "unmapped");

    // write-one-to-clear, once block 1 has started and the walk of dwell 0 is over
    wait_sample(2 * BLOCK_SAMPLES + 32);
    check_read(REG_IRQ_STATUS, 32'h00000001, "IRQ_STATUS after the first dwell");
    check_read(REG_STATUS, 32'h00000108, "STATUS after the first dwell");
    check_read(REG_MESSAGE, 32'h0, "MESSAGE after the swap");
    // block 1 may count as processed from its acceptance or from its end
    spi_read(REG_BLOCK_COUNT, value);
    if (value[31:16] != 16'd2 || value[15:0] < 16'd1 || value[15:0] > 16'd2)
      fail($sformatf("BLOCK_COUNT %08h while block 1 is processed", value));
    if (irq !== 1'b0)
      fail("irq high while IRQ_MASK is 0");
    spi_write(REG_IRQ_MASK, 32'h00000001);
    if (irq !== 1'b1)
      fail("irq low with dwell done pending and unmasked");
    spi_write(REG_IRQ_STATUS, 32'h00000000);
    spi_write(REG_IRQ_STATUS, 32'hFFFFFFFE);
    check_read(REG_IRQ_STATUS, 32'h00000001, "IRQ_STATUS after writing zeros to bit 0");
    spi_write(REG_IRQ_STATUS, 32'h00000001);
    check_read(REG_IRQ_STATUS, 32'h00000000, "IRQ_STATUS after writing 1 to bit 0");
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");
    if (presented >= 2 * BLOCK_SAMPLES + 180)
      fail("interrupt checks ran into the next dwell end");
    spi_write(REG_IRQ_MASK, 32'h0);

    // no slot has 16 symbols in block 0, so a state word left from before reset is the only source of a metric
    check_read(REG_CANDIDATE, 32'h0, "CANDIDATE 0 metric after the first dwell");

    // writes with the earliest spi_cs_n rise, then read-back of every register
    pattern_block = completed_blocks;
    write_all_registers(1);
    check_all_registers(1, "first pattern");
    write_all_registers(2);
    check_all_registers(2, "second pattern");

    // read-only words ignore writes
    // The first block accepted with the first pattern's DWELL_BLOCKS starts a dwell of 90 blocks on the centres
    // written by then, so the centres in use hold still once a block has completed after that write.
    if (completed_blocks <= pattern_block + 1)
      fail("no block was accepted after the first pattern, so the centres in use may still change");
    spi_read(REG_ACTIVE_CENTRE + 16'h0001, window);
    spi_write(REG_ID, 32'hFFFFFFFF);
    spi_write(REG_LOCK, 32'hFFFFFFFF);
    spi_write(REG_BIST, 32'hFFFFFFFF);
    spi_write(REG_CANDIDATE, 32'hFFFFFFFF);
    spi_write(REG_ACTIVE_CENTRE + 16'h0001, 32'hFFFFFFFF);
    check_read(REG_ID, ID_VALUE, "ID after a write");
    check_read(REG_LOCK, 32'h0, "LOCK after a write");
    check_read(REG_BIST, 32'h0, "BIST after a write");
    check_read(REG_CANDIDATE, 32'h0, "CANDIDATE after a write");
    check_read(REG_ACTIVE_CENTRE + 16'h0001, window, "ACTIVE_CENTRE after a write");
    check_all_registers(2, "second pattern after read-only writes");

    // fe_ctrl follows FE_CTRL through the adc_clk synchronizer
    check_fe_ctrl(7'h2A, "after the second pattern");
    spi_write(REG_FE_CTRL, 32'h00000013);
    check_fe_ctrl(7'h13, "after a write to FE_CTRL alone");
    spi_write(REG_FE_CTRL, 32'hFFFFFF6C);
    check_fe_ctrl(7'h6C, "after a second write to FE_CTRL");
    spi_write(REG_TSTEP, 32'h00000013);
    spi_write(REG_FSTEP, 32'h00000000);
    check_read(REG_FE_CTRL, 32'h0000006C, "FE_CTRL after writes elsewhere");
    check_fe_ctrl(7'h6C, "after writes to other registers");

    // held request at a slow core clock
    core_period = SLOW_CORE_PERIOD;
    repeat (4) @(posedge core_clk);
    spi_write(REG_FE_CTRL, 32'h00000055);
    check_read(REG_UW, 32'h5A3CA5C3, "UW read after a write, slow core clock");
    check_read(REG_DWELL_BLOCKS, 32'h000000A5, "DWELL_BLOCKS read after a read, slow core clock");
    spi_write(REG_LOCK_DWELLS, 32'h00000033);
    check_read(REG_TSTEP, 32'h00000013, "TSTEP read after a write, slow core clock");
    check_read(REG_UW, 32'h5A3CA5C3, "UW read again, slow core clock");
    check_read(REG_LOCK_DWELLS, 32'h00000033, "LOCK_DWELLS, slow core clock");
    check_read(REG_FE_CTRL, 32'h00000055, "FE_CTRL, slow core clock");
    finish_run();
  endtask

  // core reset in mid-traffic
  task automatic core_reset_pass(input int block, input bit odd_before);
    logic [31:0] value;
    wait_sample(BLOCK_SAMPLES * block + 100);
    spi_write(REG_DWELL_BLOCKS, 32'd2);
    spi_write(REG_FSTEP, 32'h00000123);
    if ((spi_frames % 2 == 1) != odd_before)
      check_read(REG_ID, ID_VALUE, "ID before core reset");

    // the fastest following frame still lands after the 16 reset cycles
    spi_gap = 25.0;
    spi_write(REG_RESET, 32'h00000001);
    spi_read(REG_STATUS, value);
    spi_gap = 75.0;
    expect_value($sformatf("STATUS in the first frame after core reset %0d", block), value, 32'h00000001);
    spi_write(REG_FSTEP, 32'h00000ABC);
    check_read(REG_FSTEP, 32'h00000ABC, "FSTEP written after core reset");
    check_read(REG_DWELL_BLOCKS, 32'h00000004, "DWELL_BLOCKS back at its reset value");
    check_read(REG_ID, ID_VALUE, "ID after core reset");
    check_read(REG_RESET, 32'h0, "RESET after core reset");
    check_read(REG_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after core reset");
    check_read(REG_STATUS, 32'h00000000, "STATUS once initialization has ended");

    // the block in capture is the first complete one
    wait_sample(BLOCK_SAMPLES * (block + 1) - 40);
    check_block_count(0, 0, "before the first complete block");
    wait_sample(BLOCK_SAMPLES * (block + 1) + 225);
    check_block_count(1, 1, "first complete block after core reset");
    check_slot_updates("first complete block after core reset");
    check_no_overrun("after core reset");
  endtask

  // each pass ends with two FE_CTRL writes, so every reset follows an even number of them
  task automatic fe_reset_pass(input real delay);
    string where;
    where = $sformatf("core reset %0.0f ns past adc_clk", delay);
    @(posedge adc_clk);
    #(delay);
    spi_write(REG_RESET, 32'h00000001);
    check_read(REG_FE_CTRL, 32'h0, {"FE_CTRL after ", where});
    check_fe_ctrl(7'h00, {"after ", where});

    spi_write(REG_FE_CTRL, 32'h0000002A);
    check_fe_ctrl(7'h2A, {"first write after ", where});
    spi_write(REG_FE_CTRL, 32'h00000055);
    check_fe_ctrl(7'h55, {"second write after ", where});
  endtask

  // rst_n pulse in mid-traffic
  // The offset counts core_clk cycles from sample 0 of the pulse block and places the pulse while every lane
  // holds a symbol end of slot 0 two stages into its tag pipeline. The constant samples at frequency 0 give
  // that slot count 15 and zero history, so a result that outlived the reset would add 32 to a slot 0 row.
  localparam int PULSE_BLOCK = 11;
  localparam int PULSE_CYCLES = 127;

  task automatic chip_reset_pulse_pass();
    adc_source = SOURCE_CONSTANT;
    adc_constant = 16'h4040;
    spi_write(REG_FSTEP, 32'h0);
    wait_sample(BLOCK_SAMPLES * PULSE_BLOCK);
    repeat (PULSE_CYCLES) @(posedge core_clk);
    #(1.0);
    rst_n = 1'b0;
    #(3.0);
    release_edges = 0;
    presented = 1 - SAMPLE0_EDGE;
    rst_n = 1'b1;

    // no slot has 16 symbols in block 0, so every metric of the first dwell is 0
    #(500.0);
    spi_write(REG_DWELL_BLOCKS, 32'd1);
    wait_sample(2 * BLOCK_SAMPLES + 32);
    check_read(REG_STATUS, 32'h00000108, "STATUS after the first dwell past the rst_n pulse");
    check_read(REG_CANDIDATE, 32'h0, "CANDIDATE 0 metric after the first dwell past the rst_n pulse");
    for (int lane = 0; lane < LANES; lane++)
      for (int bin = 0; bin < 2; bin++)
        check_read(REG_METRIC + 16'(2 * SLOTS * lane + bin), 32'h0,
                   $sformatf("METRIC lane %0d slot 0 bin %0d after the rst_n pulse", lane, bin));
    adc_source = SOURCE_RANDOM;
  endtask

  task automatic test_reset_core();
    start_watchdog(16.0 * BLOCK_SAMPLES * ADC_PERIOD);
    adc_source = SOURCE_RANDOM;
    start_chip(2'b00);
    spi_write(REG_DWELL_BLOCKS, 32'd2);
    spi_write(REG_IRQ_MASK, 32'h00000008);
    wait_sample(BLOCK_SAMPLES + 230);
    check_block_count(1, 1, "before core reset");

    // the reset as the odd command leaves the request toggle at 1
    core_reset_pass(2, 1'b0);
    core_reset_pass(4, 1'b1);
    if (irq !== 1'b0)
      fail("irq high after core resets");
    chip_reset_pulse_pass();

    // fe_ctrl across core resets at eight points of the adc_clk period
    spi_write(REG_FE_CTRL, 32'h0000002A);
    spi_write(REG_FE_CTRL, 32'h00000055);
    check_fe_ctrl(7'h55, "before the front-end resets");
    for (int phase = 0; phase < 8; phase++)
      fe_reset_pass(phase * ADC_PERIOD / 8.0);
    finish_run();
  endtask

  // core reset over counted lane states
  // Four one-block dwells of random samples give every slot at least 16 symbols, so each state word holds a
  // saturated count. After the core reset the first dwell keeps the reset centres with FSTEP and TSTEP at 0,
  // which leaves its start nothing to clear the lanes for, so their states come from the initialization pass
  // alone. No slot has 16 symbols in that dwell's single block, and any metric it reports comes from a state
  // word that outlived the reset.
  localparam int STATES_RESET_BLOCK = 5;

  task automatic test_reset_states();
    logic [31:0] value;
    start_watchdog(10.0 * BLOCK_SAMPLES * ADC_PERIOD);
    adc_source = SOURCE_RANDOM;
    start_chip(2'b00);
    spi_write(REG_DWELL_BLOCKS, 32'd1);

    // walk of dwell 3, the first with correlation results
    wait_sample(BLOCK_SAMPLES * STATES_RESET_BLOCK + 32);
    check_read(REG_STATUS, 32'h00000400, "STATUS before the core reset over counted states");
    spi_read(REG_CANDIDATE, value);
    if (value == 32'h0)
      fail("CANDIDATE 0 metric is 0 before the core reset, so the lane states may hold no saturated count");

    spi_write(REG_RESET, 32'h00000001);
    spi_write(REG_FSTEP, 32'h0);
    spi_write(REG_TSTEP, 32'h0);
    spi_write(REG_DWELL_BLOCKS, 32'd1);
    check_read(REG_FSTEP, 32'h0, "FSTEP after the core reset over counted states");
    check_read(REG_TSTEP, 32'h0, "TSTEP after the core reset over counted states");
    check_read(REG_DWELL_BLOCKS, 32'd1, "DWELL_BLOCKS after the core reset over counted states");
    check_read(REG_STATUS, 32'h0, "STATUS once the initialization pass over counted states has ended");
    if (presented >= BLOCK_SAMPLES * (STATES_RESET_BLOCK + 1))
      fail("grid writes after the core reset ran past the first complete block");

    // walk of the first dwell after the reset
    wait_sample(BLOCK_SAMPLES * (STATES_RESET_BLOCK + 2) + 32);
    check_read(REG_STATUS, 32'h00000108, "STATUS after the first dwell past the core reset over counted states");
    check_read(REG_CANDIDATE, 32'h0, "CANDIDATE 0 metric after the first dwell past the core reset");
    check_read(REG_CANDIDATE + 16'h0001, 32'h0, "CANDIDATE 0 hypothesis after the first dwell past the core reset");
    for (int k = 0; k < 2 * LANES; k++)
      check_read(REG_ACTIVE_CENTRE + 16'(k), 32'h0, "ACTIVE_CENTRE past the core reset over counted states");
    check_no_overrun("core reset over counted states");
    finish_run();
  endtask

  // sample capture reset in mid-block
  task automatic test_reset_capture();
    logic [31:0] value;
    int release_sample;
    start_watchdog(8.0 * BLOCK_SAMPLES * ADC_PERIOD);
    adc_source = SOURCE_RANDOM;
    start_chip(2'b00);
    spi_write(REG_DWELL_BLOCKS, 32'd2);
    wait_sample(2 * BLOCK_SAMPLES + 40);
    check_field(REG_BLOCK_COUNT, 32'hFFFF0000, 32'h00020000, "blocks delivered before capture reset");

    wait_sample(2 * BLOCK_SAMPLES + 100);
    spi_write(REG_RESET, 32'h00000002);
    check_read(REG_ID, ID_VALUE, "ID during capture reset");
    wait_sample(3 * BLOCK_SAMPLES + 20);
    check_block_count(2, 2, "during capture reset");
    spi_write(REG_RESET, 32'h00000000);
    release_sample = presented;

    // the restarted buffer completes 256 samples after the release
    wait_sample(release_sample + BLOCK_SAMPLES - 16);
    check_block_count(2, 2, "just before the restarted block completes");
    check_no_overrun("capture reset");
    wait_sample(release_sample + 2 * BLOCK_SAMPLES - 20);
    check_block_count(3, 3, "restarted block processed");
    check_slot_updates("restarted block");
    wait_sample(release_sample + 3 * BLOCK_SAMPLES - 20);
    check_block_count(4, 4, "block after the restarted one");
    check_no_overrun("after capture reset");
    spi_read(REG_RESET, value);
    finish_run();
  endtask

  // blocks faster than the reader
  task automatic test_overrun();
    start_watchdog(3.0e6);
    adc_period = 400.0;
    adc_source = SOURCE_RANDOM;
    start_chip(2'b00);
    check_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before any block");

    wait_sample(2 * BLOCK_SAMPLES + 200);
    check_field(REG_STATUS, 32'h00000004, 32'h00000004, "STATUS.overrun");
    check_field(REG_IRQ_STATUS, 32'h00000008, 32'h00000008, "IRQ_STATUS.overrun");
    check_field(REG_BLOCK_COUNT, 32'hFFFF0000, 32'h00020000, "blocks delivered at 400 ns samples");
    check_field(REG_BLOCK_COUNT, 32'h0000FFFF, 32'h00000001, "blocks processed at 400 ns samples");
    if (irq !== 1'b0)
      fail("irq high while IRQ_MASK is 0");
    spi_write(REG_IRQ_MASK, 32'h00000008);
    if (irq !== 1'b1)
      fail("irq low with overrun pending and unmasked");

    // back at the specified rate no block is skipped
    adc_period = ADC_PERIOD;
    wait_sample(4 * BLOCK_SAMPLES + 40);
    spi_write(REG_IRQ_STATUS, 32'h00000008);
    check_field(REG_IRQ_STATUS, 32'h00000008, 32'h0, "IRQ_STATUS.overrun after clearing");
    if (irq !== 1'b0)
      fail("irq high after the overrun was cleared");
    wait_sample(5 * BLOCK_SAMPLES + 40);
    check_field(REG_IRQ_STATUS, 32'h00000008, 32'h0, "IRQ_STATUS.overrun at the specified rate");
    if (irq !== 1'b0)
      fail("irq high at the specified rate");
    finish_run();
  endtask

  // dense metric write-back
  localparam int WB_DWELL_BLOCKS = 2;
  localparam int WB_FRAME = 8;
  localparam int WB_TSTEP = 7;
  localparam int WB_CHECKED_DWELL = 3;
  int wb_window [LANES] = '{0, 0, 2, 4};
  int wb_first_window [LANES] = '{default: 0};

  // all-equal samples with UW = 0 give every result magnitude 32, so a row is 32 per result in its bin
  function automatic int expected_metric(input int lane, input int slot, input int bin, input int dwell);
    int tau;
    int count;
    int metric;
    int first_sample;
    int window;
    int offset;
    tau = (((slot % 8) - 4) * WB_TSTEP + 120) % SYMBOL_SAMPLES;
    count = 0;
    metric = 0;
    first_sample = (wb_first_window[lane] == wb_window[lane]) ? 0 : WB_DWELL_BLOCKS * BLOCK_SAMPLES;
    for (int n = first_sample; n < (dwell + 1) * WB_DWELL_BLOCKS * BLOCK_SAMPLES; n++) begin
      if ((n % SYMBOL_SAMPLES - tau + SYMBOL_SAMPLES) % SYMBOL_SAMPLES != SYMBOL_SAMPLES - 1)
        continue;
      if (count == 15 && n >= dwell * WB_DWELL_BLOCKS * BLOCK_SAMPLES) begin
        window = (n < WB_DWELL_BLOCKS * BLOCK_SAMPLES) ? wb_first_window[lane] : wb_window[lane];
        offset = ((n / SYMBOL_SAMPLES) % WB_FRAME - window + WB_FRAME) % WB_FRAME;
        if (offset < 2 && offset == bin)
          metric += 32;
      end
      if (count < 15)
        count++;
    end
    return metric;
  endfunction

  task automatic test_writeback();
    logic [31:0] value;
    int rows [4] = '{0, 19, 38, 63};
    int checked;
    start_watchdog(14.0 * BLOCK_SAMPLES * ADC_PERIOD);
    adc_source = SOURCE_CONSTANT;
    adc_constant = 16'h4040;
    start_chip(2'b00);
    spi_write(REG_DWELL_BLOCKS, 32'(WB_DWELL_BLOCKS));
    spi_write(REG_FSTEP, 32'h0);
    spi_write(REG_TSTEP, 32'(WB_TSTEP));
    spi_write(REG_FRAME_SYMBOLS, 32'(WB_FRAME));
    spi_write(REG_BIN_SYMBOLS, 32'd1);
    for (int lane = 0; lane < LANES; lane++) begin
      spi_write(REG_SEARCH_CENTRE + 16'(2 * lane), 32'h0);
      spi_write(REG_SEARCH_CENTRE + 16'(2 * lane + 1), 32'(wb_window[lane]));
    end

    // the centres of dwell 0 decide whether lanes 2 and 3 restart at dwell 1
    wait_sample(BLOCK_SAMPLES + 32);
    for (int lane = 0; lane < LANES; lane++) begin
      spi_read(REG_ACTIVE_CENTRE + 16'(2 * lane + 1), value);
      wb_first_window[lane] = int'(value[11:0]);
      if (value != 32'h0 && value != 32'(wb_window[lane]))
        fail($sformatf("lane %0d window in dwell 0 is %0d", lane, value));
      check_read(REG_ACTIVE_CENTRE + 16'(2 * lane), 32'h0, "ACTIVE_CENTRE frequency and timing in dwell 0");
    end
    $display("dwell 0 windows %0d %0d %0d %0d", wb_first_window[0], wb_first_window[1],
             wb_first_window[2], wb_first_window[3]);
    wait_sample(3 * BLOCK_SAMPLES + 32);
    for (int lane = 0; lane < LANES; lane++)
      check_read(REG_ACTIVE_CENTRE + 16'(2 * lane + 1), 32'(wb_window[lane]), "ACTIVE_CENTRE window in dwell 1");

    // rows of the checked dwell, read during the following dwell
    wait_sample(((WB_CHECKED_DWELL + 1) * WB_DWELL_BLOCKS + 1) * BLOCK_SAMPLES + 32);
    checked = 0;
    for (int lane = 0; lane < LANES; lane++)
      foreach (rows[r])
        for (int bin = 0; bin < 2; bin++) begin
          int expected;
          expected = expected_metric(lane, rows[r], bin, WB_CHECKED_DWELL);
          check_read(REG_METRIC + 16'(2 * (SLOTS * lane + rows[r]) + bin), 32'(expected),
                     $sformatf("METRIC lane %0d slot %0d bin %0d", lane, rows[r], bin));
          if (expected != 0)
            checked++;
        end
    if (checked < 24)
      fail($sformatf("only %0d of the checked metric entries are non-zero", checked));
    if (presented >= ((WB_CHECKED_DWELL + 2) * WB_DWELL_BLOCKS + 1) * BLOCK_SAMPLES - 60)
      fail("metric reads ran into the bank clear");
    check_slot_updates("dense traffic");
    check_no_overrun("dense traffic");
    spi_read(REG_BLOCK_COUNT, value);
    if (value[31:16] != value[15:0] || value[15:0] < 16'(2 * (WB_CHECKED_DWELL + 1)))
      fail($sformatf("BLOCK_COUNT %08h after dense traffic", value));
    finish_run();
  endtask

  // lock timeout
  // the case runs dwells of one block, and its actions set LOCK_DWELLS to 4 in block 10, 1 in block 15 and 8 in
  // block 22. locks start at dwells 5, 10, 15, 20 and 24, unique words in dwells 8 and 13 give messages that
  // end in dwells 9 and 14, and the locks of dwells 15 and 20 run out at the starts of dwells 16 and 21.
  localparam int MESSAGE_LOCKS [2] = '{5, 10};
  localparam int DETECTION_AFTER_LOCK = 3;
  localparam int TIMEOUT_DWELLS [2] = '{16, 21};
  localparam int RESET_LOCK = 24;
  localparam logic [31:0] LOCK_WORD = 32'h80020000;

  localparam logic [31:0] IRQ_UNIQUE_WORD = 32'h00000002;
  localparam logic [31:0] IRQ_MESSAGE = 32'h00000004;
  localparam logic [31:0] IRQ_TIMEOUT = 32'h00000020;
  localparam logic [31:0] IRQ_BITS_4_0 = 32'h0000001F;
  localparam logic [31:0] IRQ_BITS_4_1 = 32'h0000001E;

  // the block flag crosses in two cycles and the reader starts the block, the dwell start, in the third.
  // IRQ_STATUS and irq take a cycle each, and an event register in the scheduler would add one.
  localparam int TIMEOUT_IRQ_CYCLES = 5;

  // a write frame loads its request on its last rising spi_sck edge
  localparam real WRITE_REQUEST_NS = 55.5 * SPI_PERIOD;

  int irq_rises = 0;
  int irq_rise_cycle = 0;
  int irq_fall_cycle = 0;
  int sck_rise_cycle = 0;
  int next_action = 0;

  always @(posedge spi_sck)
    sck_rise_cycle = core_cycles;

  task automatic follow_irq();
    forever begin
      @(irq);
      if (irq === 1'b1) begin
        irq_rises++;
        irq_rise_cycle = core_cycles;
      end else begin
        irq_fall_cycle = core_cycles;
      end
    end
  endtask

  // the case's actions due before a point of the run, then the point
  task automatic advance_to(input int block, input int sample);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    int due;
    while (action_words[next_action] != '1 && action_words[next_action][47:32] != ACTION_MARKER) begin
      due = BLOCK_SAMPLES * int'(action_words[next_action][63:48]) + 32;
      if (due > BLOCK_SAMPLES * block + sample)
        break;
      wait_sample(due);
      address = action_words[next_action][47:32];
      data = action_words[next_action][31:0];
      if (address[15]) begin
        spi_write({1'b0, address[14:0]}, data);
      end else begin
        spi_read(address, value);
        if (value !== data)
          fail($sformatf("block %0d address %04h: expected %08h, read %08h", due / BLOCK_SAMPLES, address, data,
                         value));
      end
      next_action++;
    end
    wait_sample(BLOCK_SAMPLES * block + sample);
  endtask

  // count and time of the last rising core_clk edge, read on the falling edge after it
  task automatic core_clock_phase(output int count, output realtime rise, output realtime period);
    @(posedge core_clk);
    rise = $realtime;
    @(negedge core_clk);
    count = core_cycles;
    period = 2.0 * ($realtime - rise);
  endtask

  // a write whose request edge falls in the middle of the given core_clk cycle
  task automatic write_in_cycle(input logic [15:0] address, input logic [31:0] data, input int cycle);
    int count;
    realtime rise;
    realtime period;
    realtime launch;
    core_clock_phase(count, rise, period);
    launch = rise + (real'(cycle - count) + 0.5) * period - WRITE_REQUEST_NS;
    if (launch < $realtime) begin
      fail($sformatf("write to %04h aimed at core cycle %0d, which is too close", address, cycle));
      return;
    end
    #(launch - $realtime);
    spi_write(address, data);
    if (sck_rise_cycle != cycle)
      fail($sformatf("write to %04h requested in core cycle %0d, aimed at %0d", address, sck_rise_cycle, cycle));
  endtask

  // core_clk cycle of the adc_clk edge that completes a block, from the edges eight samples before
  task automatic predict_completion(input int block, output int cycle);
    int last_edge;
    realtime first;
    realtime adc_edge_period;
    realtime completion;
    int count;
    realtime rise;
    realtime period;
    last_edge = BLOCK_SAMPLES * (block + 1) + SAMPLE0_EDGE;
    wait (release_edges == last_edge - 9);
    first = $realtime;
    wait (release_edges == last_edge - 8);
    adc_edge_period = $realtime - first;
    completion = $realtime + 8.0 * adc_edge_period;
    core_clock_phase(count, rise, period);
    cycle = count + int'($floor((completion - rise) / period));
  endtask

  // lock ended by a message
  task automatic message_end_pass(input int lock);
    int detection;
    int rises;
    string where;
    detection = lock + DETECTION_AFTER_LOCK;
    rises = irq_rises;
    where = $sformatf("lock from dwell %0d", lock);

    advance_to(lock + 1, 40);
    check_field(REG_STATUS, 32'h00000012, 32'h00000002, {where, ": STATUS locked"});
    check_read(REG_LOCK, LOCK_WORD, {where, ": LOCK"});
    spi_write(REG_IRQ_STATUS, IRQ_BITS_4_0);

    advance_to(detection + 1, 140);
    check_field(REG_IRQ_STATUS, 32'h0000003E, IRQ_UNIQUE_WORD, {where, ": IRQ_STATUS after the unique word"});
    check_field(REG_STATUS, 32'h00000012, 32'h00000012, {where, ": STATUS summing"});

    // the message holds the lock over the next dwell start, which for the lock from dwell 10 is the one at
    // which its four dwells run out
    advance_to(detection + 2, 40);
    check_field(REG_STATUS, 32'h00000012, 32'h00000012, {where, ": STATUS past the dwell start in the message"});
    check_field(REG_IRQ_STATUS, 32'h0000003C, 32'h0, {where, ": IRQ_STATUS past the dwell start in the message"});
    spi_write(REG_IRQ_STATUS, IRQ_BITS_4_0);

    // the message ends about 117 samples into the dwell
    advance_to(detection + 2, 160);
    check_read(REG_IRQ_STATUS, IRQ_MESSAGE, {where, ": IRQ_STATUS once a message ended the lock"});
    check_field(REG_STATUS, 32'h00000012, 32'h0, {where, ": STATUS once a message ended the lock"});
    check_read(REG_LOCK, 32'h0, {where, ": LOCK once a message ended the lock"});

    advance_to(detection + 3, 20);
    check_field(REG_IRQ_STATUS, 32'h0000003C, IRQ_MESSAGE, {where, ": IRQ_STATUS at the next dwell start"});
    if (irq_rises != rises)
      fail({where, ": irq rose, with IRQ_MASK at the lock timeout alone"});
  endtask

  // UW write in mid-block
  // the uw_write case expects the results of slots 31 to 63 of block 5 to take the new word and those of
  // slots 0 to 29 the old one, so the request edge must fall well inside slot 30, which reaches the lanes
  // 23 + 30 x 256 cycles after block 5 completes.
  localparam int UW_WRITE_BLOCK = 5;
  localparam int UW_WRITE_SAMPLE = 94;
  localparam int UW_WRITE_FIRST = 23 + 30 * BLOCK_SAMPLES + 32;
  localparam int UW_WRITE_LAST = 23 + 30 * BLOCK_SAMPLES + 224;

  task automatic watch_uw_write();
    int cycles;
    wait_sample(BLOCK_SAMPLES * (UW_WRITE_BLOCK + 1) + UW_WRITE_SAMPLE);
    @(posedge spi_cs_n);
    cycles = sck_rise_cycle - completion_cycle;
    uw_write_seen = 1'b1;
    $display("UW write requested %0d cycles after block %0d completed", cycles, completed_blocks - 1);
    if (completed_blocks != UW_WRITE_BLOCK + 1 || cycles < UW_WRITE_FIRST || cycles > UW_WRITE_LAST)
      fail($sformatf("UW write requested %0d cycles after block %0d completed, expected %0d to %0d after block %0d",
                     cycles, completed_blocks - 1, UW_WRITE_FIRST, UW_WRITE_LAST, UW_WRITE_BLOCK));
  endtask

  // lock that runs out, irq enabled
  task automatic first_timeout_pass(output int latency, output int clear_latency);
    int dwell;
    int rises;
    string where;
    dwell = TIMEOUT_DWELLS[0];
    where = $sformatf("lock timeout at dwell %0d", dwell);

    advance_to(dwell, 40);
    check_field(REG_STATUS, 32'h00000012, 32'h00000002, {where, ": STATUS locked"});
    check_read(REG_LOCK, LOCK_WORD, {where, ": LOCK"});
    spi_write(REG_IRQ_STATUS, IRQ_BITS_4_0);
    check_read(REG_IRQ_STATUS, 32'h0, {where, ": IRQ_STATUS before"});
    rises = irq_rises;

    wait (completed_blocks == dwell + 1);
    repeat (2 * TIMEOUT_IRQ_CYCLES) @(posedge core_clk);
    latency = irq_rise_cycle - completion_cycle;
    if (irq_rises != rises + 1)
      fail($sformatf("%s: irq rose %0d times, expected once", where, irq_rises - rises));
    else if (latency != TIMEOUT_IRQ_CYCLES && latency != TIMEOUT_IRQ_CYCLES + 1)
      fail($sformatf("%s: irq rose %0d cycles after block %0d completed, expected %0d or %0d", where, latency,
                     dwell, TIMEOUT_IRQ_CYCLES, TIMEOUT_IRQ_CYCLES + 1));
    $display("lock timeout interrupt %0d cycles after block %0d completed", latency, dwell);
    check_read(REG_IRQ_STATUS, IRQ_TIMEOUT, {where, ": IRQ_STATUS"});
    check_field(REG_STATUS, 32'h00000012, 32'h0, {where, ": STATUS"});
    check_read(REG_LOCK, 32'h0, {where, ": LOCK"});

    // mask, then write 1 to clear
    spi_write(REG_IRQ_MASK, IRQ_BITS_4_1);
    if (irq !== 1'b0)
      fail({where, ": irq high with IRQ_MASK bit 5 clear"});
    spi_write(REG_IRQ_MASK, IRQ_TIMEOUT);
    if (irq !== 1'b1)
      fail({where, ": irq low with IRQ_MASK bit 5 set"});
    spi_write(REG_IRQ_STATUS, IRQ_BITS_4_0);
    check_field(REG_IRQ_STATUS, IRQ_TIMEOUT, IRQ_TIMEOUT, {where, ": IRQ_STATUS after writing 1 to bits 4:0"});
    write_in_cycle(REG_IRQ_STATUS, IRQ_TIMEOUT, core_cycles + 400);
    clear_latency = irq_fall_cycle - sck_rise_cycle;
    $display("clear of the lock timeout reaches irq %0d cycles after its request edge", clear_latency);
    if (irq !== 1'b0)
      fail({where, ": irq high after writing 1 to IRQ_STATUS bit 5"});
    check_field(REG_IRQ_STATUS, IRQ_TIMEOUT, 32'h0, {where, ": IRQ_STATUS after writing 1 to bit 5"});
  endtask

  // lock that runs out in the cycle of a clear, irq masked
  // the clear's request edge is placed from the two latencies to irq measured at the first timeout, so that
  // the clear and the expiry reach IRQ_STATUS on the same clock edge.
  task automatic second_timeout_pass(input int latency, input int clear_latency, input int rises_before);
    int dwell;
    int rises;
    int completion;
    string where;
    dwell = TIMEOUT_DWELLS[1];
    where = $sformatf("lock timeout at dwell %0d", dwell);

    advance_to(dwell, 40);
    if (irq_rises != rises_before)
      fail({where, ": irq rose at a dwell start with no lock"});
    check_field(REG_STATUS, 32'h00000012, 32'h00000002, {where, ": STATUS locked"});
    spi_write(REG_IRQ_STATUS, IRQ_BITS_4_0);
    check_read(REG_IRQ_STATUS, 32'h0, {where, ": IRQ_STATUS before"});
    spi_write(REG_IRQ_MASK, IRQ_BITS_4_1);
    rises = irq_rises;

    predict_completion(dwell, completion);
    write_in_cycle(REG_IRQ_STATUS, IRQ_TIMEOUT, completion + latency - clear_latency);
    wait (completed_blocks == dwell + 1);
    if (completion_cycle != completion)
      fail($sformatf("%s: block %0d completed in core cycle %0d, predicted %0d", where, dwell, completion_cycle,
                     completion));
    repeat (2 * TIMEOUT_IRQ_CYCLES) @(posedge core_clk);
    if (irq_rises != rises || irq !== 1'b0)
      fail({where, ": irq rose with IRQ_MASK bit 5 clear"});
    check_read(REG_IRQ_STATUS, IRQ_TIMEOUT, {where, ": IRQ_STATUS after a clear in the cycle of the expiry"});
    spi_write(REG_IRQ_MASK, IRQ_TIMEOUT);
    if (irq !== 1'b1)
      fail({where, ": irq low with the lock timeout pending and unmasked"});
  endtask

  // core reset in mid-lock, with the lock timeout pending
  task automatic reset_lock_pass();
    logic [31:0] value;
    int rises;
    advance_to(RESET_LOCK + 1, 40);
    check_field(REG_STATUS, 32'h00000012, 32'h00000002, "STATUS before the core reset in mid-lock");
    check_read(REG_LOCK, LOCK_WORD, "LOCK before the core reset in mid-lock");
    check_field(REG_IRQ_STATUS, IRQ_TIMEOUT, IRQ_TIMEOUT, "IRQ_STATUS before the core reset in mid-lock");

    // the fastest following frame, as in the reset_core run
    spi_gap = 25.0;
    spi_write(REG_RESET, 32'h00000001);
    spi_read(REG_IRQ_STATUS, value);
    spi_gap = 75.0;
    expect_value("IRQ_STATUS in the first frame after the core reset in mid-lock", value, 32'h0);
    if (irq !== 1'b0)
      fail("irq high after the core reset in mid-lock");
    check_field(REG_STATUS, 32'hFFFFFFFE, 32'h0, "STATUS after the core reset in mid-lock");
    check_read(REG_ID, ID_VALUE, "ID after the core reset in mid-lock");
    check_read(REG_IRQ_MASK, 32'h0, "IRQ_MASK after the core reset in mid-lock");
    check_read(REG_LOCK, 32'h0, "LOCK after the core reset in mid-lock");
    spi_write(REG_IRQ_MASK, 32'h0000003F);
    check_read(REG_IRQ_MASK, 32'h0000003F, "IRQ_MASK after the core reset, all enabled");
    rises = irq_rises;

    // the first block after the reset starts a dwell
    advance_to(RESET_LOCK + 2, 40);
    check_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS one block after the core reset in mid-lock");
    if (irq_rises != rises || irq !== 1'b0)
      fail("irq rose after the core reset in mid-lock");
  endtask

  task automatic test_lock_timeout();
    int latency;
    int clear_latency;
    int rises;
    load_vectors("lock_timeout");
    start_watchdog(32.0 * BLOCK_SAMPLES * ADC_PERIOD);
    adc_source = SOURCE_VECTORS;
    start_chip(2'b00);
    write_configuration();
    check_read(REG_ID, ID_VALUE, "ID");
    spi_write(REG_IRQ_MASK, IRQ_TIMEOUT);
    check_read(REG_IRQ_MASK, IRQ_TIMEOUT, "IRQ_MASK with the lock timeout alone");
    fork
      follow_irq();
    join_none

    message_end_pass(MESSAGE_LOCKS[0]);
    message_end_pass(MESSAGE_LOCKS[1]);
    first_timeout_pass(latency, clear_latency);
    rises = irq_rises;
    second_timeout_pass(latency, clear_latency, rises);
    reset_lock_pass();
    if (action_words[next_action][47:32] != ACTION_MARKER)
      fail("the case's actions were not all played");
    finish_run();
  endtask

  // memory BIST
  // The SRAM models take +sram_fault_after=5 in this run and plant one stuck cell, from the second
  // march on, in sample buffer 1, lane 2 state, metric bank 0 and message buffer 0.
  localparam logic [31:0] BIST_CLEAN = 32'h80000000;
  localparam logic [31:0] BIST_FAULTS = 32'h80000152;

  bit bist_watch = 1'b0;
  bit bist_irq_seen = 1'b0;

  always @(irq) begin
    if (bist_watch && irq === 1'b1)
      bist_irq_seen = 1'b1;
    if (bist_watch && irq !== 1'b1 && irq !== 1'b0)
      fail("irq unknown in bist");
  end

  // irq rises one cycle after done
  task automatic wait_bist_done(output int cycles);
    wait (irq === 1'b1);
    cycles = int'(($realtime - release_time) / core_period);
  endtask

  task automatic test_bist();
    logic [31:0] value;
    int clean_writes;
    int clean_cycles;
    int fault_cycles;
    start_watchdog(4.0e6);
    if (!$value$plusargs("sram_fault_after=%d", clean_writes))
      fail("no SRAM fault is planted without +sram_fault_after");
    adc_source = SOURCE_RANDOM;
    test_mode = 2'b10;
    #(200.0);
    if (irq !== 1'b0)
      fail("irq not low while rst_n is asserted");

    // clean march
    bist_watch = 1'b1;
    start_chip(2'b10);
    if (bist_irq_seen)
      fail("irq rose within 500 ns of the BIST start");
    check_field(REG_BIST, 32'h80000FFF, 32'h00000000, "BIST while running");
    check_read(REG_ID, ID_VALUE, "ID during BIST");
    check_read(REG_METRIC + 16'h0010, 32'h0, "METRIC during BIST");
    check_read(REG_MESSAGE_BUFFER + 16'h0010, 32'h0, "MESSAGE_BUFFER during BIST");
    if (bist_irq_seen)
      fail("irq rose before BIST reported done");
    wait_bist_done(clean_cycles);
    spi_read(REG_BIST, value);
    $display("BIST result 0x%08h after %0d core_clk cycles", value, clean_cycles);
    expect_value("BIST result", value, BIST_CLEAN);
    check_field(REG_IRQ_STATUS, 32'h00000010, 32'h00000010, "IRQ_STATUS.BIST done");
    check_read(REG_ID, ID_VALUE, "ID after BIST");
    if (irq !== 1'b1)
      fail("irq fell after BIST completed");

    // march with the planted cells, after an rst_n pulse in bist
    bist_irq_seen = 1'b0;
    start_chip(2'b10);
    if (bist_irq_seen)
      fail("irq rose within 500 ns of the second BIST start");
    check_field(REG_BIST, 32'h80000000, 32'h00000000, "BIST done after the rst_n pulse");
    wait_bist_done(fault_cycles);
    spi_read(REG_BIST, value);
    $display("BIST fault result 0x%08h after %0d core_clk cycles", value, fault_cycles);
    expect_value("BIST result with planted faults", value, BIST_FAULTS);
    if (fault_cycles != clean_cycles)
      fail($sformatf("BIST with planted faults took %0d cycles, the clean one %0d", fault_cycles, clean_cycles));
    check_field(REG_IRQ_STATUS, 32'h00000010, 32'h00000010, "IRQ_STATUS.BIST done with planted faults");
    finish_run();
  endtask

  task automatic run_test();
    $display("test %s, core_clk period %0.3f ns", test_name, core_period);
    case (test_name)
      "workload", "fullscale", "ordering", "centre", "message", "lock", "window_modulo", "frame_lowered",
      "timing_sum", "grid_write", "quarter_offset", "message_length", "dwell_write", "lock_step", "lock_frame",
      "lock_regrid", "message_zero", "message_over", "uw_write", "candidate_window", "queued_result":
        run_vectors(test_name);
      "spi":
        test_spi();
      "reset_core":
        test_reset_core();
      "reset_capture":
        test_reset_capture();
      "reset_states":
        test_reset_states();
      "overrun":
        test_overrun();
      "writeback":
        test_writeback();
      "lock_timeout":
        test_lock_timeout();
      "bist":
        test_bist();
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
  endtask

  // +then takes one test or several with commas between them, run in order
  function automatic void next_test();
    int comma;
    comma = -1;
    for (int k = 0; k < then_name.len() && comma < 0; k++)
      if (then_name[k] == ",")
        comma = k;
    if (comma < 0) begin
      test_name = then_name;
      then_name = "";
    end else begin
      test_name = then_name.substr(0, comma - 1);
      then_name = then_name.substr(comma + 1, then_name.len() - 1);
    end
  endfunction

  // the spi run ends on a slowed core clock, so a following test starts again at the command line's period
  real command_period;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("period_ns=%f", core_period));
    command_period = core_period;
    run_test();

    // following tests
    // disable fork ends the last test's watchdog, which would otherwise fire in the next. $finish lets this
    // process run on to its next wait, so the error count is what keeps a failed test from going on.
    while (errors == 0 && then_name != "") begin
      disable fork;
      rst_n = 1'b0;
      core_period = command_period;
      next_test();
      run_test();
    end
  end

endmodule
