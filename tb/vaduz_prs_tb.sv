// Vaduz-PRS top-level testbench

`timescale 1ns/1ps

// Lanes of the build, 6 when the design's files do not set them
`ifndef VADUZ_LANES
`define VADUZ_LANES 6
`endif

module vaduz_prs_tb;

  localparam int ANTENNAS = 4;
  // The lanes of the partitions, as the design's build sets them
  localparam int LANES = `VADUZ_LANES;
  localparam int MAX_LINES = 8192;
  localparam int MAX_SYMBOLS = 4096;
  localparam int MAX_WRITES = 2048;
  localparam int MAX_RECORDS = 256;
  localparam int MAX_GRIDS = 512;
  localparam int MAX_SERIALS = 1024;
  localparam int MAX_PASSES = 8;
  localparam int QUEUE_DEPTH = 64;

  localparam real DRIVE_NS = 0.060;
  localparam real SAMPLE_NS = 0.050;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_DRIVE_NS = 0.5;
  localparam real REG_SAMPLE_NS = 0.3;

  localparam int CORE_RESET_MIN = 16;
  localparam int REG_RESET_MIN = 8;
  localparam int SWEEP_CYCLES = 128;
  localparam int READY_LIMIT = 160;
  localparam int RESET_DROP_CYCLES = 15;
  localparam int STALL_LIMIT = 20000;
  localparam int REG_TIMEOUT = 100;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_NUM_RES = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_OCC_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_REC_PTR = 16'h0014;
  localparam logic [15:0] ADDR_ERR = 16'h0018;
  localparam logic [15:0] ADDR_OCC_STOP = 16'h001C;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0020;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0024;
  localparam logic [15:0] ADDR_BIST_BANK = 16'h0028;
  localparam logic [15:0] ADDR_CFG = 16'h1000;
  localparam logic [15:0] ADDR_REC = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h5052_5302;

  localparam int MAX_STOP_READS = 256;
  localparam int PROBE_EDGES = 8;
  localparam int PROBE_OFFSETS = 256;

  localparam int MODE_OFF = 0;
  localparam int MODE_STREAM = 1;
  localparam int MODE_JUNK = 2;
  localparam int MODE_TAIL = 3;

  // Ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;
  logic mbist_en = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic [ANTENNAS-1:0][255:0] tone_data = '0;
  logic [ANTENNAS-1:0] tone_valid = '0;
  logic [ANTENNAS-1:0] tone_last = '0;
  logic [ANTENNAS-1:0] tone_first = '0;
  wire [ANTENNAS-1:0] tone_ready;
  wire [ANTENNAS-1:0][255:0] est_data;
  wire [ANTENNAS-1:0] est_valid;
  wire [ANTENNAS-1:0] est_last;
  logic [ANTENNAS-1:0] est_ready = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  vaduz_prs dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .test_mode   (test_mode),
    .mbist_en    (mbist_en),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tone0_data  (tone_data[0]),
    .tone0_valid (tone_valid[0]),
    .tone0_last  (tone_last[0]),
    .tone0_first (tone_first[0]),
    .tone0_ready (tone_ready[0]),
    .tone1_data  (tone_data[1]),
    .tone1_valid (tone_valid[1]),
    .tone1_last  (tone_last[1]),
    .tone1_first (tone_first[1]),
    .tone1_ready (tone_ready[1]),
    .tone2_data  (tone_data[2]),
    .tone2_valid (tone_valid[2]),
    .tone2_last  (tone_last[2]),
    .tone2_first (tone_first[2]),
    .tone2_ready (tone_ready[2]),
    .tone3_data  (tone_data[3]),
    .tone3_valid (tone_valid[3]),
    .tone3_last  (tone_last[3]),
    .tone3_first (tone_first[3]),
    .tone3_ready (tone_ready[3]),
    .est0_data   (est_data[0]),
    .est0_valid  (est_valid[0]),
    .est0_last   (est_last[0]),
    .est0_ready  (est_ready[0]),
    .est1_data   (est_data[1]),
    .est1_valid  (est_valid[1]),
    .est1_last   (est_last[1]),
    .est1_ready  (est_ready[1]),
    .est2_data   (est_data[2]),
    .est2_valid  (est_valid[2]),
    .est2_last   (est_last[2]),
    .est2_ready  (est_ready[2]),
    .est3_data   (est_data[3]),
    .est3_valid  (est_valid[3]),
    .est3_last   (est_last[3]),
    .est3_ready  (est_ready[3]),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // Run settings
  string test_list = "";
  int seed = 1;
  real core_period_ns = 0.709;
  real core_high_ns = 0.354;
  real core_low_ns = 0.355;
  real reg_phase_ns = 1.37;
  real watchdog_us = 300.0;
  int errors = 0;
  logic [31:0] random_state = 32'h2545_F491;

  // Case vectors
  string case_folder = "tests/cases";
  logic [47:0] regs_mem [MAX_WRITES];
  logic [31:0] stim_mem [MAX_SYMBOLS];
  logic [31:0] seed_mem [1];
  logic [259:0] est_mem [ANTENNAS][MAX_LINES];
  logic [259:0] est_load [MAX_LINES];
  logic [63:0] rec_mem [MAX_RECORDS];
  int regs_count = 0;
  int stim_count = 0;
  int rec_count = 0;
  int est_count [ANTENNAS];
  logic [31:0] tone_seed = 32'd0;

  // Stimulus layout
  int line_beats [MAX_SYMBOLS];
  int line_offset [MAX_SYMBOLS];
  int line_resource [MAX_SYMBOLS];
  int resource_count = 0;
  int resource_last_line [MAX_GRIDS];
  int grid_count [ANTENNAS];
  int grid_start [ANTENNAS][MAX_GRIDS];
  int grid_length [ANTENNAS][MAX_GRIDS];

  // Table model
  logic [31:0] table_word [128][8];
  logic [31:0] case_ctrl = 32'd0;
  logic [31:0] case_num_res = 32'd0;
  logic [31:0] case_stop = 32'd0;
  int sequence_resource [MAX_SERIALS];
  int sequence_occasion [MAX_SERIALS];
  int sequence_count = 0;

  string case_names [9] = '{"workload", "partial", "idle", "small", "combs", "stalls", "framing", "muted", "saturation"};

  // Core-side traffic state
  longint core_cycles = 0;
  longint last_progress = 0;
  bit traffic_on = 1'b0;
  bit stalled = 1'b0;
  int passes = 1;
  int serial_base = 0;
  logic [MAX_PASSES-1:0] plan [ANTENNAS];
  int drive_mode [ANTENNAS];
  int drive_pass [ANTENNAS];
  int drive_line [ANTENNAS];
  int drive_beat [ANTENNAS];
  logic [31:0] drive_state [ANTENNAS];
  logic [255:0] beat_data [ANTENNAS];
  bit beat_first [ANTENNAS];
  bit beat_last [ANTENNAS];
  bit beat_loaded [ANTENNAS];
  int tail_left [ANTENNAS];
  int gap_left [ANTENNAS];
  int drop_left [ANTENNAS];
  longint stream_taken [ANTENNAS];
  bit disabled_window [ANTENNAS];
  int hold_pass = -1;
  int pause_line [ANTENNAS];
  int pause_left [ANTENNAS];
  int hold_grid [ANTENNAS];
  int hold_left [ANTENNAS];
  int gap_percent = 0;
  int drop_percent = 0;

  // Meeting points of the tone drivers
  localparam int MAX_MEETS = 32;
  int meet_count = 0;
  int meet_next = 0;
  longint meet_cycle = -1;
  // A meeting that the block cannot reach, because an antenna would have to
  // run further ahead than the partitions buffer, is dropped once no input
  // beat has been taken for this many cycles while it waits.
  localparam int MEET_WAIT = 1000;
  longint meet_wait = -1;
  longint tone_progress = -1;
  int meet_held = 0;
  int meet_dropped = 0;
  int meet_pass [MAX_MEETS];
  int meet_line [MAX_MEETS][ANTENNAS];
  int meet_beat [MAX_MEETS][ANTENNAS];
  int meet_delay [MAX_MEETS][ANTENNAS];

  // Expected grids per antenna
  int pending_grid [ANTENNAS][QUEUE_DEPTH];
  int pending_serial [ANTENNAS][QUEUE_DEPTH];
  longint pending_due [ANTENNAS][QUEUE_DEPTH];
  int pending_head [ANTENNAS];
  int pending_tail [ANTENNAS];
  int out_index [ANTENNAS];
  bit last_valid [ANTENNAS];
  bit last_taken [ANTENNAS];
  logic [256:0] last_beat [ANTENNAS];
  longint grids_checked = 0;
  longint beats_checked = 0;

  // Grids delivered, by antenna and resource
  bit grid_out [ANTENNAS][MAX_SERIALS];

  // Stimulus lines from which no beat may be taken, by antenna and pass
  int bar_line [ANTENNAS][MAX_PASSES];

  // Resource timing
  longint first_in [MAX_SERIALS];
  longint last_out [MAX_SERIALS];

  // Expected records since the last core reset
  logic [63:0] expected_record [MAX_RECORDS];
  int expected_records = 0;
  int resources_fed = 0;

  // Reset tracking
  int core_reset_age = 0;
  int core_since_release = 1000000;
  bit core_reset_done = 1'b0;
  longint core_release_cycle = 0;
  int reg_reset_age = 0;
  int reg_since_release = 1000000;
  bit reg_reset_done = 1'b0;
  bit ready_check_armed = 1'b0;
  bit unknown_reported = 1'b0;
  logic [ANTENNAS-1:0] ready_expected = '0;
  logic [ANTENNAS-1:0] ready_seen = '0;

  // Register monitor state
  longint reg_cycles = 0;
  bit previous_ack = 1'b0;
  bit previous_req = 1'b0;
  logic [31:0] previous_rdata = '0;
  int acks_in_request = 0;

  // Occasion stop
  logic [47:0] stop_reads [MAX_STOP_READS];
  int stop_read_count = 0;
  int stop_read_next = 0;
  longint ready_hold_until = 0;
  int core_period_ps = 709;
  int probe_phase_low = 0;
  int probe_phase_high = 0;

  // Faults named by the SRAM models' plusargs
  logic [3:0] fault_partitions = '0;
  logic [11:0] fault_banks [ANTENNAS];
  bit fault_cfg = 1'b0;
  bit fault_rec = 1'b0;
  bit faults_present = 1'b0;
  logic [31:0] bist_status_bits = 32'd0;

  vaduz_prs_protocol protocol (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .core_check (core_reset_done && rst_core_n),
    .reg_check  (reg_reset_done && rst_reg_n),
    .est_data   (est_data),
    .est_valid  (est_valid),
    .est_last   (est_last),
    .est_ready  (est_ready),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // ------------------------------------------------------------------
  // Utilities

  // Print only the first failures, because one fault often repeats every cycle.
  function automatic void fail(input string message);
    errors++;
    if (errors > 20) return;
    $display("BENCH FAIL at %0t, core cycle %0d: %s", $time, core_cycles, message);
    $error("%s", message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(next_random() % limit);
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] initial_tone_state(input int antenna);
    logic [31:0] state;
    state = tone_seed ^ (32'(antenna) * 32'h9E37_79B9);
    if (state == 32'd0) state = 32'd1;
    return state;
  endfunction

  function automatic bit has_text(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit test_selected(input string name);
    string list;
    int start;
    list = {test_list, ","};
    start = 0;
    for (int i = 0; i < list.len(); i++) begin
      if (list.getc(i) == ",") begin
        if (i > start && list.substr(start, i - 1) == name) return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int resource_beats(input int serial);
    int index;
    index = sequence_resource[serial];
    return (12 * int'(table_word[index][0][15:8]) + 7) / 8;
  endfunction

  function automatic int resource_limit(input int serial);
    int index;
    int symbols;
    index = sequence_resource[serial];
    symbols = int'(table_word[index][0][19:16]) * int'(table_word[index][0][25:20]);
    return (symbols + 1) * 2592 / LANES;
  endfunction

  // ------------------------------------------------------------------
  // Case loading

  task automatic require_file(input string path, output bit found);
    int handle;
    handle = $fopen(path, "r");
    found = (handle != 0);
    if (found) $fclose(handle);
    else fail($sformatf("missing vector file %s", path));
  endtask

  task automatic load_case(input string name, output bit ok);
    string folder;
    bit found;
    int line;
    int offset;
    int resource;
    ok = 1'b1;
    folder = {case_folder, "/", name, "/"};
    $display("[%0t] loading case %s", $time, name);

    for (int i = 0; i < MAX_WRITES; i++) regs_mem[i] = '1;
    for (int i = 0; i < MAX_SYMBOLS; i++) stim_mem[i] = '1;
    for (int i = 0; i < MAX_RECORDS; i++) rec_mem[i] = '1;
    seed_mem[0] = '1;

    require_file({folder, "regs.hex"}, found);
    ok &= found;
    if (found) $readmemh({folder, "regs.hex"}, regs_mem);
    require_file({folder, "stim.hex"}, found);
    ok &= found;
    if (found) $readmemh({folder, "stim.hex"}, stim_mem);
    require_file({folder, "seed.hex"}, found);
    ok &= found;
    if (found) $readmemh({folder, "seed.hex"}, seed_mem);
    require_file({folder, "rec.hex"}, found);
    ok &= found;
    if (found) $readmemh({folder, "rec.hex"}, rec_mem);
    for (int a = 0; a < ANTENNAS; a++) begin
      require_file($sformatf("%sest_a%0d.hex", folder, a), found);
      ok &= found;
      for (int i = 0; i < MAX_LINES; i++) est_load[i] = '1;
      if (found) $readmemh($sformatf("%sest_a%0d.hex", folder, a), est_load);
      for (int i = 0; i < MAX_LINES; i++) est_mem[a][i] = est_load[i];
    end
    if (!ok) return;

    // Count entries up to the fill value
    regs_count = 0;
    while (regs_count < MAX_WRITES && regs_mem[regs_count] !== '1) regs_count++;
    stim_count = 0;
    while (stim_count < MAX_SYMBOLS && stim_mem[stim_count] !== '1) stim_count++;
    rec_count = 0;
    while (rec_count < MAX_RECORDS && rec_mem[rec_count] !== '1) rec_count++;
    if (seed_mem[0] === '1 || $isunknown(seed_mem[0])) begin
      fail({folder, "seed.hex has no seed"});
      ok = 1'b0;
    end
    tone_seed = seed_mem[0];
    if (regs_count == 0) begin
      fail({folder, "regs.hex is empty"});
      ok = 1'b0;
    end

    // Build the table model
    for (int i = 0; i < 128; i++)
      for (int w = 0; w < 8; w++) table_word[i][w] = 32'd0;
    case_ctrl = 32'd0;
    case_num_res = 32'd0;
    case_stop = 32'd0;
    for (int i = 0; i < regs_count; i++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = regs_mem[i][47:32];
      data = regs_mem[i][31:0];
      if (address >= ADDR_CFG && address < ADDR_REC) table_word[(address - ADDR_CFG) >> 5][address[4:2]] = data;
      else if (address == ADDR_CTRL) case_ctrl = data;
      else if (address == ADDR_NUM_RES) case_num_res = data;
      else if (address == ADDR_OCC_STOP) case_stop = data;
    end
    if (regs_mem[regs_count - 1][47:32] != ADDR_CTRL) begin
      fail("the last write of regs.hex is not CTRL");
      ok = 1'b0;
    end

    // Walk the schedule up to the occasion stop
    sequence_count = 0;
    for (int occasion = 0; occasion < 1100 && sequence_count < MAX_SERIALS
         && (case_stop[15:0] == 16'd0 || occasion < int'(case_stop[15:0])); occasion++)
      for (int r = 0; r < int'(case_num_res[7:0]) && r < 128 && sequence_count < MAX_SERIALS; r++)
        if (table_word[r][0][0] && !table_word[r][2][occasion % 16]) begin
          sequence_resource[sequence_count] = r;
          sequence_occasion[sequence_count] = occasion;
          sequence_count++;
        end

    // Split the symbols into resources
    resource_count = 0;
    offset = 0;
    resource = -1;
    for (line = 0; line < stim_count; line++) begin
      line_beats[line] = int'(stim_mem[line][15:0]);
      line_offset[line] = offset;
      offset += line_beats[line];
      if (stim_mem[line][25]) begin
        resource = resource_count;
        resource_count++;
      end
      if (resource < 0) begin
        fail("stim.hex does not begin with a resource's first symbol");
        ok = 1'b0;
        return;
      end
      if (line_beats[line] == 0) begin
        fail($sformatf("stim.hex line %0d sends no beat", line + 1));
        ok = 1'b0;
      end
      line_resource[line] = resource;
      resource_last_line[resource] = line;
    end

    // Split the expected beats into grids
    for (int a = 0; a < ANTENNAS; a++) begin
      est_count[a] = 0;
      while (est_count[a] < MAX_LINES && est_mem[a][est_count[a]] !== '1) est_count[a]++;
      grid_count[a] = 0;
      for (int i = 0; i < est_count[a]; i++) begin
        if (i == 0 || est_mem[a][i - 1][256]) begin
          grid_start[a][grid_count[a]] = i;
          grid_length[a][grid_count[a]] = 0;
          grid_count[a]++;
        end
        grid_length[a][grid_count[a] - 1]++;
      end
      if (est_count[a] > 0 && !est_mem[a][est_count[a] - 1][256]) begin
        fail($sformatf("est_a%0d.hex does not end with a final beat", a));
        ok = 1'b0;
      end
    end

    // Cross-check the files against the table model
    if (rec_count != resource_count) begin
      fail($sformatf("%s: %0d records for %0d resources", name, rec_count, resource_count));
      ok = 1'b0;
    end
    if (case_ctrl[0] && resource_count > sequence_count) begin
      fail($sformatf("%s: %0d resources sent but the table runs %0d", name, resource_count, sequence_count));
      ok = 1'b0;
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      int expected_grids;
      expected_grids = (case_ctrl[0] && case_ctrl[4 + a]) ? resource_count : 0;
      if (grid_count[a] != expected_grids) begin
        fail($sformatf("est_a%0d.hex holds %0d grids, expected %0d", a, grid_count[a], expected_grids));
        ok = 1'b0;
      end else begin
        for (int g = 0; g < grid_count[a]; g++)
          if (grid_length[a][g] != resource_beats(g)) begin
            fail($sformatf("est_a%0d.hex grid %0d has %0d beats, the table gives %0d", a, g, grid_length[a][g], resource_beats(g)));
            ok = 1'b0;
          end
      end
    end
    for (int k = 0; k < rec_count && k < sequence_count; k++)
      if (rec_mem[k][7:0] != sequence_resource[k][7:0] || rec_mem[k][23:8] != sequence_occasion[k][15:0]) begin
        fail($sformatf("rec.hex record %0d names resource %0d occasion %0d, the table gives %0d and %0d",
                       k, rec_mem[k][7:0], rec_mem[k][23:8], sequence_resource[k], sequence_occasion[k]));
        ok = 1'b0;
      end
    $display("[%0t] case %s: %0d writes, %0d symbols in %0d resources, %0d records, grids %0d %0d %0d %0d",
             $time, name, regs_count, stim_count, resource_count, rec_count,
             grid_count[0], grid_count[1], grid_count[2], grid_count[3]);
  endtask

  // ------------------------------------------------------------------
  // Core clock: sample before the edge, drive after it

  function automatic void push_pending(input int antenna, input int grid, input int serial, input longint due);
    if (pending_tail[antenna] - pending_head[antenna] >= QUEUE_DEPTH) begin
      fail($sformatf("grid queue overflow on antenna %0d", antenna));
      return;
    end
    pending_grid[antenna][pending_tail[antenna] % QUEUE_DEPTH] = grid;
    pending_serial[antenna][pending_tail[antenna] % QUEUE_DEPTH] = serial;
    pending_due[antenna][pending_tail[antenna] % QUEUE_DEPTH] = due;
    pending_tail[antenna]++;
  endfunction

  function automatic void start_pass(input int antenna, input int from_pass);
    int pass;
    pass = from_pass;
    while (pass < passes && !plan[antenna][pass]) pass++;
    if (pass >= passes) begin
      drive_mode[antenna] = MODE_OFF;
      return;
    end
    drive_mode[antenna] = MODE_STREAM;
    drive_pass[antenna] = pass;
    drive_line[antenna] = 0;
    drive_beat[antenna] = 0;
    drive_state[antenna] = initial_tone_state(antenna);
    beat_loaded[antenna] = 1'b0;
  endfunction

  function automatic void load_stream_beat(input int antenna);
    logic [31:0] line;
    line = stim_mem[drive_line[antenna]];
    for (int t = 0; t < 8; t++) begin
      drive_state[antenna] = xorshift(drive_state[antenna]);
      case (line[31:28])
        4'd0: beat_data[antenna][32*t +: 32] = drive_state[antenna];
        4'd1: beat_data[antenna][32*t +: 32] = {16'h8001, 16'h7FFF};
        default: beat_data[antenna][32*t +: 32] = 32'd0;
      endcase
    end
    beat_first[antenna] = line[27] && drive_beat[antenna] == 0;
    beat_last[antenna] = line[26] && drive_beat[antenna] == line_beats[drive_line[antenna]] - 1;
    beat_loaded[antenna] = 1'b1;
  endfunction

  function automatic bit barred(input int antenna, input int pass, input int line);
    return pass < MAX_PASSES && bar_line[antenna][pass] >= 0 && line >= bar_line[antenna][pass];
  endfunction

  function automatic void clear_bars();
    for (int a = 0; a < ANTENNAS; a++)
      for (int p = 0; p < MAX_PASSES; p++) bar_line[a][p] = -1;
  endfunction

  // An antenna owes a resource's grid when its plan sends the whole resource.
  function automatic bit grid_expected(input int antenna, input int serial);
    int pass;
    int resource;
    pass = serial / resource_count;
    resource = serial % resource_count;
    return pass < MAX_PASSES && plan[antenna][pass] && !barred(antenna, pass, resource_last_line[resource]);
  endfunction

  // A resource starts only after every antenna's grid of the resources
  // before it has left, and its first beat needs the resource to have started.
  function automatic void check_handover(input int antenna, input int serial);
    for (int earlier = 0; earlier < serial; earlier++)
      for (int a = 0; a < ANTENNAS; a++)
        if (grid_expected(a, earlier) && !grid_out[a][earlier]) begin
          fail($sformatf("tone%0d took the first beat of resource %0d while est%0d still owes the grid of resource %0d",
                         antenna, serial, a, earlier));
          return;
        end
  endfunction

  function automatic void take_beat(input int antenna);
    int line;
    int resource;
    int serial;
    longint due;
    last_progress = core_cycles;
    tone_progress = core_cycles;
    case (drive_mode[antenna])
      MODE_STREAM: begin
        line = drive_line[antenna];
        if (barred(antenna, drive_pass[antenna], line))
          fail($sformatf("tone%0d took beat %0d of stim.hex line %0d in pass %0d, which no running resource covers",
                         antenna, drive_beat[antenna], line + 1, drive_pass[antenna]));
        if (drive_beat[antenna] == 0 && stim_mem[line][25]) begin
          resource = line_resource[line];
          serial = drive_pass[antenna] * resource_count + resource;
          check_handover(antenna, serial);
          due = stream_taken[antenna]
              + (line_offset[resource_last_line[resource]] - line_offset[line])
              + ((line_beats[resource_last_line[resource]] < resource_beats(serial_base + serial))
                 ? line_beats[resource_last_line[resource]] : resource_beats(serial_base + serial));
          push_pending(antenna, resource, serial, due);
          if (first_in[serial] < 0) first_in[serial] = core_cycles;
        end
        stream_taken[antenna]++;
        beat_loaded[antenna] = 1'b0;
        drive_beat[antenna]++;
        if (drive_beat[antenna] == line_beats[line]) begin
          drive_beat[antenna] = 0;
          drive_line[antenna]++;
          if (drive_line[antenna] == stim_count) start_pass(antenna, drive_pass[antenna] + 1);
        end
      end
      MODE_TAIL: begin
        beat_loaded[antenna] = 1'b0;
        tail_left[antenna]--;
        if (tail_left[antenna] <= 0) start_pass(antenna, 0);
      end
      default: begin
        fail($sformatf("tone%0d beat taken while the antenna is disabled", antenna));
      end
    endcase
  endfunction

  function automatic void check_estimate(input int antenna);
    bit valid;
    bit taken;
    logic [256:0] beat;
    logic [259:0] expected;
    int head;
    int grid;
    int serial;
    valid = (est_valid[antenna] === 1'b1);
    beat = {est_last[antenna], est_data[antenna]};
    taken = 1'b0;

    if (last_valid[antenna] && !last_taken[antenna]) begin
      if (!valid) begin
        fail($sformatf("est%0d_valid dropped before the beat was taken", antenna));
      end else if (beat !== last_beat[antenna]) begin
        fail($sformatf("est%0d beat changed before it was taken", antenna));
      end
    end

    if (valid) begin
      head = pending_head[antenna] % QUEUE_DEPTH;
      if (pending_head[antenna] == pending_tail[antenna]) begin
        fail($sformatf("est%0d_valid with no grid due", antenna));
      end else if (stream_taken[antenna] < pending_due[antenna][head]) begin
        fail($sformatf("est%0d_valid before the resource's input was complete (%0d of %0d beats)", antenna, stream_taken[antenna], pending_due[antenna][head]));
      end else if (est_ready[antenna]) begin
        taken = 1'b1;
        grid = pending_grid[antenna][head];
        serial = pending_serial[antenna][head];
        expected = est_mem[antenna][grid_start[antenna][grid] + out_index[antenna]];
        beats_checked++;
        last_progress = core_cycles;
        if ({3'b000, beat} !== expected) begin
          fail($sformatf("est%0d resource %0d beat %0d: got last %b data %h, expected last %b data %h",
                         antenna, serial, out_index[antenna], beat[256], beat[255:0], expected[256], expected[255:0]));
        end
        out_index[antenna]++;
        if (out_index[antenna] >= grid_length[antenna][grid]) begin
          out_index[antenna] = 0;
          pending_head[antenna]++;
          grids_checked++;
          last_out[serial] = core_cycles;
          grid_out[antenna][serial] = 1'b1;
        end
      end
    end

    last_valid[antenna] = valid;
    last_taken[antenna] = taken;
    last_beat[antenna] = beat;
  endfunction

  function automatic void core_cycle(
    output logic [ANTENNAS-1:0][255:0] next_data,
    output logic [ANTENNAS-1:0] next_valid,
    output logic [ANTENNAS-1:0] next_first,
    output logic [ANTENNAS-1:0] next_last,
    output logic [ANTENNAS-1:0] next_ready
  );
    core_cycles++;

    // Track the core reset
    if (!rst_core_n) begin
      core_reset_age++;
      if (core_reset_age >= CORE_RESET_MIN) core_reset_done = 1'b1;
      core_since_release = 0;
    end else begin
      if (core_reset_age > 0) core_release_cycle = core_cycles;
      core_reset_age = 0;
      if (core_since_release < 1000000) core_since_release++;
    end

    // Check control outputs once reset has acted
    if (core_reset_done) begin
      if (($isunknown(tone_ready) || $isunknown(est_valid) || $isunknown(est_last)) && !unknown_reported) begin
        unknown_reported = 1'b1;
        fail($sformatf("unknown control output: ready %b valid %b last %b", tone_ready, est_valid, est_last));
      end
      if (!test_mode && scan_out !== 32'd0) begin
        fail($sformatf("scan_out is %h in functional use", scan_out));
      end
      if (!rst_core_n && core_reset_age > RESET_DROP_CYCLES && (tone_ready !== '0 || est_valid !== '0)) begin
        fail($sformatf("ready %b valid %b during the core reset", tone_ready, est_valid));
      end
      if (rst_core_n && core_since_release <= SWEEP_CYCLES && tone_ready !== '0) begin
        fail($sformatf("toneN_ready %b %0d cycles after the core reset, before the bank sweep ended", tone_ready, core_since_release));
      end
    end

    // Check ready after a core reset
    if (rst_core_n && (tone_ready & tone_valid) != '0 && ready_seen == '0)
      $display("[%0t] toneN_ready %b rose %0d cycles after the core reset", $time, tone_ready, core_since_release);
    if (rst_core_n) ready_seen |= tone_ready & tone_valid;
    // An output that changes on edge N is first sampled before edge N + 1.
    if (ready_check_armed && rst_core_n && core_since_release == READY_LIMIT + 1) begin
      ready_check_armed = 1'b0;
      if ((ready_seen & ready_expected) != ready_expected) begin
        fail($sformatf("toneN_ready %b not raised within %0d cycles of the core reset (expected %b)", ready_seen, READY_LIMIT, ready_expected));
      end
    end

    // Take tone beats
    for (int a = 0; a < ANTENNAS; a++) begin
      bit ready;
      ready = (tone_ready[a] === 1'b1) && core_reset_done;
      if (rst_core_n && ready && (disabled_window[a] || drive_mode[a] == MODE_JUNK)) begin
        fail($sformatf("tone%0d_ready on a disabled antenna", a));
      end
      if (rst_core_n && ready && tone_valid[a]) take_beat(a);
    end

    // Check estimate beats
    for (int a = 0; a < ANTENNAS; a++) begin
      if (!rst_core_n || !core_reset_done) begin
        last_valid[a] = 1'b0;
        last_taken[a] = 1'b0;
      end else begin
        check_estimate(a);
      end
    end

    // Flag stalled traffic
    if (traffic_on && !stalled && core_cycles - last_progress > STALL_LIMIT) begin
      fail($sformatf("no beat moved for %0d cycles", STALL_LIMIT));
      stalled = 1'b1;
    end

    // Choose the next tone beats
    for (int a = 0; a < ANTENNAS; a++) begin
      next_valid[a] = 1'b0;
      next_first[a] = 1'b0;
      next_last[a] = 1'b0;
      next_data[a] = tone_data[a];
      case (drive_mode[a])
        MODE_JUNK: begin
          next_valid[a] = 1'b1;
          next_first[a] = 1'b1;
          next_last[a] = 1'b1;
          next_data[a] = {8{32'h5A5A_0000 | 32'(a)}};
        end
        MODE_TAIL: begin
          if (!beat_loaded[a]) begin
            for (int t = 0; t < 8; t++) beat_data[a][32*t +: 32] = next_random();
            beat_first[a] = 1'b0;
            beat_last[a] = (tail_left[a] == 1);
            beat_loaded[a] = 1'b1;
          end
          next_valid[a] = 1'b1;
          next_first[a] = beat_first[a];
          next_last[a] = beat_last[a];
          next_data[a] = beat_data[a];
        end
        MODE_STREAM: begin
          if (!beat_loaded[a] && hold_pass == drive_pass[a] && drive_line[a] == 0 && drive_beat[a] == 1) begin
            next_valid[a] = 1'b0;
          end else if (!beat_loaded[a] && drive_pass[a] == 0 && drive_line[a] == pause_line[a] && drive_beat[a] == 0
                       && pause_left[a] > 0) begin
            pause_left[a]--;
          end else if (!beat_loaded[a] && meet_holds(a)) begin
            next_valid[a] = 1'b0;
          end else if (!beat_loaded[a] && gap_left[a] > 0) begin
            gap_left[a]--;
          end else if (!beat_loaded[a] && random_below(100) < gap_percent) begin
            gap_left[a] = (random_below(10) == 0) ? random_below(30) : 0;
          end else begin
            if (!beat_loaded[a]) load_stream_beat(a);
            next_valid[a] = 1'b1;
            next_first[a] = beat_first[a];
            next_last[a] = beat_last[a];
            next_data[a] = beat_data[a];
          end
        end
        default: ;
      endcase
    end

    // Choose the next estimate ready
    for (int a = 0; a < ANTENNAS; a++) begin
      if (!rst_core_n) next_ready[a] = 1'b0;
      else if (core_cycles < ready_hold_until) next_ready[a] = 1'b0;
      else if (hold_left[a] > 0 && pending_head[a] == hold_grid[a] && est_valid[a] === 1'b1) begin
        hold_left[a]--;
        next_ready[a] = 1'b0;
      end else if (drop_left[a] > 0) begin
        drop_left[a]--;
        next_ready[a] = 1'b0;
      end else if (random_below(100) < drop_percent) begin
        drop_left[a] = (random_below(8) == 0) ? random_below(40) : 0;
        next_ready[a] = 1'b0;
      end else next_ready[a] = 1'b1;
    end
  endfunction

  task automatic core_clock();
    logic [ANTENNAS-1:0][255:0] next_data;
    logic [ANTENNAS-1:0] next_valid;
    logic [ANTENNAS-1:0] next_first;
    logic [ANTENNAS-1:0] next_last;
    logic [ANTENNAS-1:0] next_ready;
    next_data = '0;
    next_valid = '0;
    next_first = '0;
    next_last = '0;
    next_ready = '0;
    forever begin
      clk_core = 1'b1;
      #(DRIVE_NS);
      tone_data = next_data;
      tone_valid = next_valid;
      tone_first = next_first;
      tone_last = next_last;
      est_ready = next_ready;
      #(core_high_ns - DRIVE_NS);
      clk_core = 1'b0;
      #(core_low_ns - SAMPLE_NS);
      core_cycle(next_data, next_valid, next_first, next_last, next_ready);
      #(SAMPLE_NS);
    end
  endtask

  // ------------------------------------------------------------------
  // Register clock and port monitor

  function automatic void reg_monitor();
    bit ack;
    bit request;
    reg_cycles++;
    if (!rst_reg_n) begin
      reg_reset_age++;
      if (reg_reset_age >= REG_RESET_MIN) reg_reset_done = 1'b1;
      reg_since_release = 0;
    end else begin
      reg_reset_age = 0;
      if (reg_since_release < 1000000) reg_since_release++;
    end

    ack = (reg_ack === 1'b1);
    request = reg_req;
    if (request && !previous_req) acks_in_request = 0;
    if (reg_reset_done) begin
      if ($isunknown(reg_ack) && !unknown_reported) begin
        unknown_reported = 1'b1;
        fail("reg_ack is unknown");
      end
      if (!rst_reg_n && reg_reset_age >= REG_RESET_MIN - 2 && ack)
        fail($sformatf("reg_ack still 1 in clk_reg cycle %0d of the register reset", reg_reset_age));
      if (rst_reg_n && reg_since_release > 1) begin
        if (ack && !previous_ack && !request) fail("reg_ack raised without a request");
        if (ack && previous_ack && reg_rdata !== previous_rdata)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was 1", previous_rdata, reg_rdata));
        if (!ack && previous_ack && request && previous_req) fail("reg_ack dropped while the request was held");
        if (ack && !previous_ack) begin
          acks_in_request++;
          if (acks_in_request > 1) fail("second acknowledge for one request");
        end
      end
    end
    previous_ack = ack;
    previous_req = request;
    previous_rdata = reg_rdata;
  endfunction

  task automatic reg_clock();
    #(reg_phase_ns);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_NS / 2.0 - REG_SAMPLE_NS);
      reg_monitor();
      #(REG_SAMPLE_NS);
    end
  endtask

  // ------------------------------------------------------------------
  // Register host

  longint access_start_cycle = 0;
  longint access_ack_cycle = 0;

  task automatic reg_sample_point();
    @(negedge clk_reg);
    #(REG_PERIOD_NS / 2.0 - REG_SAMPLE_NS - 0.1);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done, input int limit = REG_TIMEOUT);
    int waited;
    done = 1'b0;
    rdata = '0;

    // Raise the request
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    if (!rst_reg_n) return;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : next_random();
    access_start_cycle = core_cycles;

    // Wait for the acknowledge
    waited = 0;
    forever begin
      reg_sample_point();
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > limit) begin
        if (write) fail($sformatf("no acknowledge for the write to %h", address));
        else fail($sformatf("no acknowledge for the read of %h", address));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    access_ack_cycle = core_cycles;

    // Drop the request and wait for the acknowledge to fall
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    reg_we = 1'b0;
    done = 1'b1;
    waited = 0;
    forever begin
      reg_sample_point();
      if (!rst_reg_n || reg_ack === 1'b0) break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("reg_ack stays 1 after the request for %h fell", address));
        break;
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input int limit = REG_TIMEOUT);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done, limit);
    if (!done) fail($sformatf("write of %h to %h not completed", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input int limit = REG_TIMEOUT);
    bit done;
    reg_access(1'b0, address, 32'd0, data, done, limit);
    if (!done) fail($sformatf("read of %h not completed", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, address, expected, mask));
  endtask

  function automatic logic [15:0] cfg_address(input int resource, input int word);
    return ADDR_CFG + 16'(32 * resource + 4 * word);
  endfunction

  function automatic logic [15:0] rec_address(input int record, input int word);
    return ADDR_REC + 16'(8 * record + 4 * word);
  endfunction

  function automatic logic [31:0] cfg_mask(input int word);
    case (word)
      0: return 32'h03FF_FF7F;
      1: return 32'h7FFF_FFFF;
      2: return 32'h07FF_FFFF;
      3, 4, 5: return 32'h00FF_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Resets

  function automatic void clear_grids();
    for (int a = 0; a < ANTENNAS; a++) begin
      pending_head[a] = 0;
      pending_tail[a] = 0;
      out_index[a] = 0;
      last_valid[a] = 1'b0;
      last_taken[a] = 1'b0;
      stream_taken[a] = 0;
    end
    for (int k = 0; k < MAX_SERIALS; k++) begin
      first_in[k] = -1;
      last_out[k] = -1;
      for (int a = 0; a < ANTENNAS; a++) grid_out[a][k] = 1'b0;
    end
  endfunction

  // Drivers finish the interrupted symbol, or send two beats, without toneN_first.
  function automatic void traffic_abort();
    for (int a = 0; a < ANTENNAS; a++) begin
      if (drive_mode[a] == MODE_STREAM) begin
        tail_left[a] = drive_beat[a] > 0 ? line_beats[drive_line[a]] - drive_beat[a] : 2;
        drive_mode[a] = MODE_TAIL;
        beat_loaded[a] = 1'b0;
      end
      disabled_window[a] = 1'b0;
    end
    hold_pass = -1;
    clear_grids();
    expected_records = 0;
    resources_fed = 0;
    ready_seen = '0;
    ready_check_armed = 1'b0;
  endfunction

  task automatic core_reset_pulse(input int cycles);
    real phase;
    phase = 0.08 + 0.001 * random_below(500);
    @(posedge clk_core);
    #(phase);
    rst_core_n = 1'b0;
    traffic_abort();
    repeat (cycles) @(posedge clk_core);
    #(phase);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    real phase;
    phase = 0.2 + 0.001 * random_below(4000);
    @(posedge clk_reg);
    #(phase);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #(phase);
    rst_reg_n = 1'b1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Reads whose whole transfer lies inside the sweep must see ready 0, and
  // reads raised after the ready limit must see 1.
  task automatic wait_sweep_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status, 400);
      polls++;
      if (access_ack_cycle - core_release_cycle < SWEEP_CYCLES && status[1] !== 1'b0)
        fail($sformatf("STATUS.ready %b only %0d cycles after the core reset", status[1], access_ack_cycle - core_release_cycle));
      if (access_start_cycle - core_release_cycle > READY_LIMIT && status[1] !== 1'b1)
        fail($sformatf("STATUS.ready still 0 %0d cycles after the core reset", access_start_cycle - core_release_cycle));
      if (status[1] === 1'b1 || polls > 50) break;
    end
    if (status[1] !== 1'b1) fail("STATUS.ready never rose");
  endtask

  task automatic power_on(input bit random_start, input bit bist_mode);
    if (random_start) begin
      int delay;
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
      delay = 20 + random_below(400);
      $display("[%0t] running %0d cycles from the random start state", $time, delay);
      wait_core(delay);
      fork
        core_reset_pulse(CORE_RESET_MIN);
        reg_reset_pulse(REG_RESET_MIN);
      join
    end else begin
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
      wait_core(4);
      mbist_en = bist_mode;
      fork
        begin
          wait_core(20);
          #(0.13);
          rst_core_n = 1'b1;
        end
        begin
          repeat (10) @(posedge clk_reg);
          #(0.71);
          rst_reg_n = 1'b1;
        end
      join
    end
    $display("[%0t] resets released", $time);
  endtask

  // ------------------------------------------------------------------
  // Traffic

  function automatic logic [63:0] record_for(input int local_serial);
    logic [63:0] record;
    int serial;
    serial = serial_base + local_serial;
    record = rec_mem[local_serial % resource_count];
    record[7:0] = sequence_resource[serial][7:0];
    record[23:8] = sequence_occasion[serial][15:0];
    return record;
  endfunction

  function automatic void traffic_begin(input int pass_count);
    passes = pass_count;
    serial_base = resources_fed;
    clear_grids();
    for (int k = 0; k < pass_count * resource_count; k++) begin
      if (expected_records >= MAX_RECORDS) fail("more records than the bench reads back");
      else expected_record[expected_records++] = record_for(k);
    end
    resources_fed += pass_count * resource_count;
    clear_bars();
    for (int a = 0; a < ANTENNAS; a++) begin
      gap_left[a] = 0;
      drop_left[a] = 0;
      pause_line[a] = -1;
      pause_left[a] = 0;
      hold_grid[a] = -1;
      hold_left[a] = 0;
      if (plan[a] == '0) drive_mode[a] = MODE_JUNK;
      else if (drive_mode[a] != MODE_TAIL) start_pass(a, 0);
    end
    traffic_on = 1'b1;
    stalled = 1'b0;
    last_progress = core_cycles;
  endfunction

  function automatic void plan_case_antennas();
    for (int a = 0; a < ANTENNAS; a++) plan[a] = (case_ctrl[0] && case_ctrl[4 + a]) ? 1 : 0;
  endfunction

  function automatic bit traffic_done();
    for (int a = 0; a < ANTENNAS; a++) begin
      if (drive_mode[a] == MODE_STREAM || drive_mode[a] == MODE_TAIL) return 1'b0;
      if (pending_head[a] != pending_tail[a]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_traffic();
    longint start;
    start = core_cycles;
    while (!traffic_done() && !stalled) @(posedge clk_core);
    traffic_on = 1'b0;
    $display("[%0t] traffic done after %0d cycles: %0d grids, %0d beats checked",
             $time, core_cycles - start, grids_checked, beats_checked);
  endtask

  task automatic wait_taken(input int antenna, input longint beats);
    while (stream_taken[antenna] < beats && !stalled) @(posedge clk_core);
  endtask

  task automatic wait_held(input int pass);
    bit held;
    do begin
      @(posedge clk_core);
      held = 1'b1;
      for (int a = 0; a < ANTENNAS; a++)
        if (plan[a][pass] && !(drive_mode[a] == MODE_STREAM && drive_pass[a] == pass &&
                               drive_line[a] == 0 && drive_beat[a] == 1 && !beat_loaded[a]))
          held = 1'b0;
    end while (!held && !stalled);
  endtask

  task automatic apply_case_registers(input logic [31:0] ctrl);
    for (int i = 0; i < regs_count - 1; i++) reg_write(regs_mem[i][47:32], regs_mem[i][31:0]);
    reg_write(ADDR_CTRL, ctrl);
  endtask

  function automatic int first_planned_antenna();
    for (int a = 0; a < ANTENNAS; a++) if (plan[a] != '0) return a;
    return 0;
  endfunction

  // Records and error flags after the traffic has settled.
  task automatic check_records();
    logic [31:0] word0;
    logic [31:0] word1;
    logic [11:0] flags;
    flags = '0;
    reg_expect(ADDR_REC_PTR, 32'(expected_records % 256), 32'hFFFF_FFFF, "REC_PTR");
    for (int j = 0; j < expected_records; j++) begin
      reg_read(rec_address(j, 0), word0);
      reg_read(rec_address(j, 1), word1);
      if (word0 !== expected_record[j][31:0] || (word1 & 32'hFFF0_000F) !== (expected_record[j][63:32] & 32'hFFF0_000F))
        fail($sformatf("record %0d is %h %h, expected %h %h (cycle field masked)",
                       j, word1, word0, expected_record[j][63:32], expected_record[j][31:0]));
      flags |= {expected_record[j][35:32], expected_record[j][31:28], expected_record[j][27:24]};
    end
    reg_expect(ADDR_ERR, 32'(flags), 32'hFFFF_FFFF, "ERR");
  endtask

  // Records, occasion count, error flags and status after the traffic has
  // settled. A case that arms OCC_STOP is compared with the model's reads.
  task automatic check_results(input logic [31:0] ctrl);
    check_records();
    if (case_stop[15:0] != 16'd0) begin
      if (stop_read_next >= stop_read_count) fail("no model reads left for the stop case");
      while (stop_read_next < stop_read_count)
        stop_expect(stop_reads[stop_read_next][47:32], "after the case's stop");
      return;
    end
    if (!ctrl[0]) reg_expect(ADDR_OCC_COUNT, 32'd0, 32'hFFFF_FFFF, "OCC_COUNT with run 0");
    else if (resources_fed < sequence_count)
      reg_expect(ADDR_OCC_COUNT, 32'(sequence_occasion[resources_fed]), 32'hFFFF_FFFF, "OCC_COUNT");
    reg_expect(ADDR_STATUS, 32'h2 | bist_status_bits, ctrl[0] ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, "STATUS");
  endtask

  // One bit, a zero and then all ones, against the sticky flags.
  task automatic check_error_clear();
    logic [31:0] flags;
    logic [31:0] lowest;
    reg_read(ADDR_ERR, flags);
    if (flags == 32'd0) return;
    lowest = flags & (~flags + 32'd1);
    $display("[%0t] clearing ERR %h bit by bit", $time, flags);
    reg_write(ADDR_ERR, lowest);
    reg_expect(ADDR_ERR, flags & ~lowest, 32'hFFFF_FFFF, "ERR after clearing one bit");
    reg_write(ADDR_ERR, 32'd0);
    reg_expect(ADDR_ERR, flags & ~lowest, 32'hFFFF_FFFF, "ERR after writing 0");
    reg_write(ADDR_ERR, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after writing ones");
  endtask

  task automatic report_resource_cycles(input bit figure);
    longint worst;
    worst = 0;
    for (int k = 0; k < passes * resource_count && k < MAX_SERIALS; k++) begin
      longint cycles;
      if (first_in[k] < 0 || last_out[k] < 0) begin
        fail($sformatf("resource %0d has no input or output time", k));
        continue;
      end
      cycles = last_out[k] - first_in[k] + 1;
      $display("[%0t] resource %0d: %0d cycles from first input beat to last output beat (limit %0d)",
               $time, k, cycles, resource_limit(serial_base + k));
      if (figure && cycles > resource_limit(serial_base + k))
        fail($sformatf("resource %0d took %0d cycles, over the limit of %0d", k, cycles, resource_limit(serial_base + k)));
      if (cycles > worst) worst = cycles;
    end
    if (figure) $display("FIGURE resource_cycles %0d", worst);
  endtask

  // Hold one antenna's toneN_valid at a time at a symbol of the last
  // resource, antenna 3 first, while the other antennas keep sending.
  function automatic void plan_pauses(input int cycles);
    int first;
    first = resource_last_line[resource_count - 1];
    while (first > 0 && !stim_mem[first][25]) first--;
    for (int a = 0; a < ANTENNAS; a++) begin
      int line;
      line = first + ANTENNAS - a;
      if (!plan[a][0] || line > resource_last_line[resource_count - 1]) continue;
      pause_line[a] = line;
      pause_left[a] = cycles;
      $display("[%0t] tone%0d_valid held for %0d cycles before stim.hex line %0d", $time, a, cycles, line + 1);
    end
  endfunction

  // Hold one antenna's estN_ready at 0 through each grid, antenna 3 in the
  // first, so that its grid leaves well after the others.
  function automatic void plan_output_holds(input int cycles);
    for (int g = 0; g < resource_count && g < ANTENNAS; g++) begin
      int a;
      a = ANTENNAS - 1 - g;
      if (!plan[a][0]) continue;
      hold_grid[a] = g;
      hold_left[a] = cycles;
      $display("[%0t] est%0d_ready held at 0 for %0d cycles in grid %0d", $time, a, cycles, g);
    end
  endfunction

  // An antenna listed in the next meeting stops before its beat. Once every
  // listed antenna waits there, each one goes after its own delay. An
  // antenna that reaches its beat of a later meeting first waits there until
  // the meetings before it have closed.
  function automatic bit at_meeting_point(input int antenna, input int k);
    return meet_line[k][antenna] >= 0 && drive_mode[antenna] == MODE_STREAM && !beat_loaded[antenna]
           && drive_pass[antenna] == meet_pass[k] && drive_line[antenna] == meet_line[k][antenna]
           && drive_beat[antenna] == meet_beat[k][antenna];
  endfunction

  function automatic bit at_meeting(input int antenna);
    return at_meeting_point(antenna, meet_next);
  endfunction

  function automatic bit at_later_meeting(input int antenna);
    for (int k = meet_next + 1; k < meet_count; k++)
      if (at_meeting_point(antenna, k)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit meet_holds(input int antenna);
    int k;
    int longest;
    bit arrived;
    if (meet_next >= meet_count) return 1'b0;
    k = meet_next;
    if (at_later_meeting(antenna)) return 1'b1;

    // Start the meeting
    if (meet_cycle < 0) begin
      arrived = 1'b1;
      for (int a = 0; a < ANTENNAS; a++)
        if (meet_line[k][a] >= 0 && !at_meeting(a)) arrived = 1'b0;
      if (!arrived) begin
        for (int a = 0; a < ANTENNAS; a++)
          if (at_meeting(a) && meet_wait < 0) meet_wait = core_cycles;
        if (meet_wait >= 0 && tone_progress >= 0
            && core_cycles > meet_wait + MEET_WAIT && core_cycles > tone_progress + MEET_WAIT) begin
          $display("[%0t] meeting %0d dropped: not every antenna reached its beat in %0d cycles", $time, k, MEET_WAIT);
          meet_dropped++;
          meet_next++;
          meet_wait = -1;
          return 1'b0;
        end
        return at_meeting(antenna);
      end
      meet_cycle = core_cycles;
      meet_wait = -1;
      meet_held++;
    end

    // Close it when the last antenna goes
    longest = 0;
    for (int a = 0; a < ANTENNAS; a++)
      if (meet_line[k][a] >= 0 && meet_delay[k][a] > longest) longest = meet_delay[k][a];
    if (core_cycles >= meet_cycle + longest) begin
      meet_next++;
      meet_cycle = -1;
      return 1'b0;
    end
    return at_meeting(antenna) && core_cycles < meet_cycle + meet_delay[k][antenna];
  endfunction

  function automatic void add_meeting(input int pass);
    if (meet_count >= MAX_MEETS) begin
      fail("too many meeting points");
      return;
    end
    meet_pass[meet_count] = pass;
    for (int a = 0; a < ANTENNAS; a++) begin
      meet_line[meet_count][a] = -1;
      meet_beat[meet_count][a] = 0;
      meet_delay[meet_count][a] = 0;
    end
    meet_count++;
  endfunction

  function automatic void meet_at(input int antenna, input int line, input int beat, input int delay);
    meet_line[meet_count - 1][antenna] = line;
    meet_beat[meet_count - 1][antenna] = beat;
    meet_delay[meet_count - 1][antenna] = delay;
  endfunction

  function automatic void clear_meetings();
    meet_count = 0;
    meet_next = 0;
    meet_cycle = -1;
    meet_wait = -1;
    tone_progress = -1;
    meet_held = 0;
    meet_dropped = 0;
  endfunction

  // Antenna 0 waits before every other symbol while antenna 3, a symbol
  // ahead, waits before its final beat of the next one. Antenna 3 goes a
  // little later at each meeting, so that the end of its symbol falls in
  // every cycle around the scheduler's next descriptor.
  function automatic void plan_descriptor_meets();
    int first;
    int slip;
    clear_meetings();
    if (!plan[0][0] || !plan[ANTENNAS - 1][0]) return;
    slip = 0;
    first = 0;
    for (int line = 0; line + 2 < stim_count; line++) begin
      if (stim_mem[line][25]) first = line;
      if ((line - first) % 2 != 0 || line_resource[line + 2] != line_resource[line]) continue;
      if (!stim_mem[line][26] || !stim_mem[line + 1][26]) continue;
      add_meeting(0);
      meet_at(0, line, 0, 0);
      meet_at(ANTENNAS - 1, line + 1, line_beats[line + 1] - 1, line_beats[line] + slip % 6 - 2);
      slip++;
    end
    $display("[%0t] %0d meetings of tone0 and tone%0d planned", $time, meet_count, ANTENNAS - 1);
  endfunction

  // A record may only be written once its grid has left every enabled antenna.
  task automatic watch_records(input int base);
    logic [31:0] pointer;
    int polls;
    polls = 0;
    while (traffic_on && !stalled) begin
      int grids_out;
      reg_read(ADDR_REC_PTR, pointer);
      polls++;
      grids_out = MAX_GRIDS;
      for (int a = 0; a < ANTENNAS; a++)
        if (plan[a] != '0 && pending_head[a] < grids_out) grids_out = pending_head[a];
      if (int'(pointer[7:0] - 8'(base)) > grids_out)
        fail($sformatf("REC_PTR %0d with only %0d grids out on every enabled antenna", pointer[7:0], grids_out));
    end
    $display("[%0t] REC_PTR polled %0d times during traffic", $time, polls);
  endtask

  // A case from tests/cases, with the bench's own stalls.
  task automatic run_case(input string name, input int input_gaps, input int output_drops, input bit figure);
    bit ok;
    load_case(name, ok);
    if (!ok) return;
    plan_case_antennas();
    gap_percent = input_gaps;
    drop_percent = output_drops;
    reg_expect(ADDR_ERR, 32'd0, 32'hFFFF_FFFF, "ERR before traffic");
    traffic_begin(1);
    if (input_gaps > 0) begin
      plan_pauses(150);
      plan_output_holds(300);
    end
    if (name == "combs") plan_descriptor_meets();
    apply_case_registers(case_ctrl);
    $display("[%0t] case %s running", $time, name);
    if (input_gaps > 0) begin
      fork
        wait_traffic();
        watch_records(expected_records - resource_count);
      join
    end else begin
      wait_traffic();
    end
    wait_core(resource_count == 0 ? 4000 : 300);
    check_results(case_ctrl);
    if (meet_count > 0) begin
      $display("[%0t] %0d of %0d meetings held, %0d dropped", $time, meet_held, meet_count, meet_dropped);
      // At the delivered six lanes the partitions buffer enough for every
      // meeting of the plan.
      if (LANES == 6 && meet_held != meet_count) fail("a planned meeting was not held");
    end
    if (resource_count > 0) report_resource_cycles(figure);
    check_error_clear();
    gap_percent = 0;
    drop_percent = 0;
  endtask

  // ------------------------------------------------------------------
  // Register map

  task automatic test_register_map();
    logic [15:0] unmapped [9];
    logic [15:0] read_only [9];
    logic [31:0] snapshot [9];
    int order [8];
    int resources [3];
    logic [31:0] pattern;
    $display("[%0t] register map", $time);

    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(ADDR_ID | 16'h3, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
    reg_expect(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after reset");
    reg_expect(ADDR_NUM_RES, 32'd0, 32'hFFFF_FFFF, "NUM_RES after reset");
    reg_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after reset");
    reg_expect(ADDR_OCC_COUNT, 32'd0, 32'hFFFF_FFFF, "OCC_COUNT after reset");
    reg_expect(ADDR_REC_PTR, 32'd0, 32'hFFFF_FFFF, "REC_PTR after reset");
    reg_expect(ADDR_ERR, 32'd0, 32'hFFFF_FFFF, "ERR after reset");
    reg_expect(ADDR_BIST_CTRL, 32'd0, 32'hFFFF_FFFF, "BIST_CTRL reads 0");
    reg_expect(ADDR_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS after reset");
    for (int n = 0; n < ANTENNAS; n++)
      reg_expect(ADDR_BIST_BANK + 16'(4 * n), 32'd0, 32'hFFFF_FFFF, $sformatf("BIST_BANK%0d after reset", n));

    // Read unmapped addresses
    unmapped = '{16'h0040, 16'h0038, 16'h003C, 16'h0100, 16'h0FFC, 16'h2800, 16'h3000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'd0, 32'hFFFF_FFFF, "unmapped address");
    end

    // Write read-only registers
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_OCC_COUNT, ADDR_REC_PTR, ADDR_BIST_STATUS,
                  ADDR_BIST_BANK, ADDR_BIST_BANK + 16'd4, ADDR_BIST_BANK + 16'd8, ADDR_BIST_BANK + 16'd12};
    foreach (read_only[i]) reg_read(read_only[i], snapshot[i]);
    foreach (read_only[i]) reg_write(read_only[i], ~snapshot[i]);
    foreach (read_only[i]) reg_expect(read_only[i], snapshot[i], 32'hFFFF_FFFF, "read-only register after a write");

    // Write fields and the zeros around them
    reg_write(ADDR_NUM_RES, 32'hFFFF_FF80);
    reg_expect(ADDR_NUM_RES, 32'h80, 32'hFFFF_FFFF, "NUM_RES");
    reg_write(ADDR_NUM_RES, 32'h55);
    reg_expect(ADDR_NUM_RES, 32'h55, 32'hFFFF_FFFF, "NUM_RES");
    reg_write(ADDR_CTRL, 32'hFFFF_FF0E);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL with only unlisted bits written");
    reg_write(ADDR_CTRL, 32'hFFFF_FFF0);
    reg_expect(ADDR_CTRL, 32'hF0, 32'hFFFF_FFFF, "CTRL.ant_en");
    reg_write(ADDR_CTRL, 32'h50);
    reg_expect(ADDR_CTRL, 32'h50, 32'hFFFF_FFFF, "CTRL.ant_en");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_NUM_RES, 32'h0);
    reg_write(ADDR_ERR, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERR, 32'd0, 32'hFFFF_FFFF, "ERR with nothing to clear");
    reg_expect(ADDR_OCC_STOP, 32'd0, 32'hFFFF_FFFF, "OCC_STOP after reset");
    reg_write(ADDR_OCC_STOP, 32'hFFFF_FFFF);
    reg_expect(ADDR_OCC_STOP, 32'h0000_FFFF, 32'hFFFF_FFFF, "OCC_STOP.count");
    reg_write(ADDR_OCC_STOP, 32'h5A5A_A5A5);
    reg_expect(ADDR_OCC_STOP, 32'h0000_A5A5, 32'hFFFF_FFFF, "OCC_STOP.count");
    reg_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS with OCC_STOP armed and run 0");
    reg_write(ADDR_OCC_STOP, 32'h0);
    reg_expect(ADDR_OCC_STOP, 32'd0, 32'hFFFF_FFFF, "OCC_STOP disarmed");

    // Start BIST in functional mode
    reg_write(ADDR_BIST_CTRL, 32'h1);
    wait_core(200);
    reg_expect(ADDR_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS after a start in functional mode");
    reg_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after a start in functional mode");

    // Write the words of one entry out of order
    order = '{5, 2, 7, 0, 3, 6, 1, 4};
    resources = '{83, 84, 127};
    foreach (resources[r])
      foreach (order[i]) reg_write(cfg_address(resources[r], order[i]), cfg_pattern(resources[r], order[i]));
    foreach (resources[r])
      for (int w = 0; w < 8; w++)
        reg_expect(cfg_address(resources[r], w), cfg_pattern(resources[r], w), cfg_mask(w),
                   $sformatf("CFG resource %0d word %0d", resources[r], w));
    for (int w = 0; w < 8; w += 3) begin
      pattern = ~cfg_pattern(83, w);
      reg_write(cfg_address(83, w), pattern);
      for (int v = 0; v < 8; v++)
        reg_expect(cfg_address(83, v), v <= w && v % 3 == 0 ? ~cfg_pattern(83, v) : cfg_pattern(83, v), cfg_mask(v),
                   $sformatf("CFG resource 83 word %0d after rewriting word %0d", v, w));
    end
    for (int w = 0; w < 8; w++) reg_write(cfg_address(83, w), cfg_pattern(83, w));
    for (int w = 0; w < 8; w++)
      reg_expect(cfg_address(84, w), cfg_pattern(84, w), cfg_mask(w), "CFG resource 84 beside a rewritten entry");
  endtask

  function automatic logic [31:0] cfg_pattern(input int resource, input int word);
    return 32'h9E37_79B9 * 32'(resource * 8 + word + 1) ^ 32'h0F0F_3C3C;
  endfunction

  // The walk over disabled entries reads cfg_ram every fourth cycle, so
  // register writes meet the scheduler's reads in both orders. Word 0 keeps
  // enable at 0 to avoid starting a resource.
  task automatic test_cfg_during_walk();
    localparam int ENTRIES = 4;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] count_before;
    logic [31:0] count_after;
    $display("[%0t] CFG writes during a walk of %0d disabled entries", $time, ENTRIES);

    // Start the walk
    for (int r = 0; r < ENTRIES; r++) reg_write(cfg_address(r, 0), 32'd0);
    reg_write(ADDR_NUM_RES, 32'(ENTRIES));
    reg_write(ADDR_CTRL, 32'h1);
    reg_read(ADDR_OCC_COUNT, count_before);

    // Write two words back to back, then read both
    for (int r = 0; r < ENTRIES; r++)
      for (int w = 0; w < 8; w += 2) begin
        first = ~cfg_pattern(r, w) & (w == 0 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
        second = ~cfg_pattern(r, w + 1);
        reg_write(cfg_address(r, w), first);
        reg_write(cfg_address(r, w + 1), second);
        reg_expect(cfg_address(r, w), first, cfg_mask(w), $sformatf("CFG resource %0d word %0d written during a walk", r, w));
        reg_expect(cfg_address(r, w + 1), second, cfg_mask(w + 1), $sformatf("CFG resource %0d word %0d written during a walk", r, w + 1));
      end

    // Check the walk and stop it
    reg_read(ADDR_OCC_COUNT, count_after);
    $display("[%0t] OCC_COUNT went from %0d to %0d during the writes", $time, count_before, count_after);
    if (count_after == count_before) fail("OCC_COUNT did not advance over a walk with no runnable entry");
    reg_expect(ADDR_REC_PTR, 32'd0, 32'hFFFF_FFFF, "REC_PTR after a walk with no runnable entry");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_NUM_RES, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // Register transfers against resets

  // The core reset falls on every clk_core cycle of a read and of a write.
  task automatic sweep_core_reset();
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    bit done;
    address = cfg_address(83, 6);
    $display("[%0t] core reset swept over register transfers", $time);
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset <= 84; offset++) begin
        value = write ? 32'hC0DE_0000 + 32'(offset) : cfg_pattern(83, 6);
        fork
          reg_access(write[0], address, value, data, done, 400);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(posedge clk_core);
            core_reset_pulse(CORE_RESET_MIN);
          end
        join
        if (!done) fail($sformatf("transfer lost to a core reset at offset %0d", offset));
        else if (!write && data !== value)
          fail($sformatf("read returned %h with a core reset at offset %0d, expected %h", data, offset, value));
        if (write) reg_expect(address, value, 32'hFFFF_FFFF, $sformatf("write with a core reset at offset %0d", offset));
      end
      reg_write(address, cfg_pattern(83, 6));
    end
  endtask

  // The register reset falls on every clk_reg cycle of a transfer, and the
  // next access is raised in the first cycle after it.
  task automatic sweep_register_reset();
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old;
    bit done;
    address = cfg_address(83, 6);
    $display("[%0t] register reset swept over register transfers", $time);
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset <= 12; offset++) begin
        old = write ? 32'hFACE_0000 + 32'(offset) : cfg_pattern(83, 6);
        value = write ? 32'hBEEF_0000 + 32'(offset) : old;
        reg_write(address, old);
        fork
          reg_access(write[0], address, value, data, done);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(posedge clk_reg);
            reg_reset_pulse(REG_RESET_MIN);
          end
        join
        if (done && !write && data !== value)
          fail($sformatf("read returned %h with a register reset at offset %0d", data, offset));
        reg_read(address, data);
        if (data !== old && data !== value)
          fail($sformatf("after a register reset at offset %0d the word is %h, neither %h nor %h", offset, data, old, value));
        if (done && data !== value)
          fail($sformatf("acknowledged write lost to a register reset at offset %0d", offset));
      end
      reg_write(address, cfg_pattern(83, 6));
      reg_expect(address, cfg_pattern(83, 6), 32'hFFFF_FFFF, "write after the register reset sweep");
    end
  endtask

  // ------------------------------------------------------------------
  // Antennas enabled and disabled between resources

  // Scan test mode with scan_en at 0 runs the logic as in functional use,
  // and each reset pin resets its own domain past its synchronizer.
  task automatic test_scan_mode_resets();
    $display("[%0t] register access and resets in scan test mode", $time);

    // Enter scan test mode
    reg_req = 1'b0;
    reg_we = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    traffic_abort();
    wait_core(4);
    test_mode = 1'b1;
    wait_core(20);
    #(0.13);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_reg);
    #(0.71);
    rst_reg_n = 1'b1;

    // Access the registers
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in scan test mode");
    reg_write(ADDR_NUM_RES, 32'h21);
    reg_expect(ADDR_NUM_RES, 32'h21, 32'hFFFF_FFFF, "NUM_RES in scan test mode");

    // Reset each domain alone
    core_reset_pulse(CORE_RESET_MIN);
    reg_expect(ADDR_NUM_RES, 32'd0, 32'hFFFF_FFFF, "NUM_RES after a core reset in scan test mode");
    reg_write(ADDR_NUM_RES, 32'h12);
    reg_reset_pulse(REG_RESET_MIN);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a register reset in scan test mode");
    reg_expect(ADDR_NUM_RES, 32'h12, 32'hFFFF_FFFF, "NUM_RES after a register reset in scan test mode");
    reg_reset_with_request_held();

    // Leave scan test mode
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_core(4);
    test_mode = 1'b0;
    wait_core(20);
    #(0.13);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_reg);
    #(0.71);
    rst_reg_n = 1'b1;
    wait_sweep_ready();
  endtask

  task automatic reg_reset_with_request_held();
    int waited;
    $display("[%0t] register reset with the request held", $time);

    // Read ID and keep the request up after the acknowledge
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    waited = 0;
    do begin
      reg_sample_point();
      waited++;
    end while (reg_ack !== 1'b1 && waited <= REG_TIMEOUT);
    if (reg_ack !== 1'b1) fail("no acknowledge for the read of ID before the register reset");

    // Reset the port under the held request
    // The request falls only in the last reset cycle, so that nothing but the
    // reset can drop reg_ack before then.
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    rst_reg_n = 1'b0;
    repeat (REG_RESET_MIN - 2) @(posedge clk_reg);
    reg_sample_point();
    if (reg_ack !== 1'b0) fail("reg_ack still 1 in cycle 7 of a register reset with the request held");
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    rst_reg_n = 1'b1;

    // Access the port again
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a register reset with the request held");
  endtask

  task automatic test_antenna_switch();
    bit ok;
    logic [3:0] enabled;
    int first;
    int last;
    load_case("small", ok);
    if (!ok) return;
    enabled = case_ctrl[7:4];
    first = -1;
    last = -1;
    for (int a = 0; a < ANTENNAS; a++)
      if (enabled[a]) begin
        if (first < 0) first = a;
        last = a;
      end
    if (first < 0 || first == last || resource_count != 1) begin
      fail("the small case needs one resource on at least two antennas");
      return;
    end
    $display("[%0t] antenna %0d joins after the first occasion and antenna %0d leaves for the second", $time, last, first);

    // Plan three occasions of the same resource
    for (int a = 0; a < ANTENNAS; a++) begin
      plan[a] = '0;
      if (enabled[a]) plan[a][2:0] = {1'b1, a != first, a != last};
    end
    hold_pass = 0;
    disabled_window[last] = 1'b1;
    traffic_begin(3);
    apply_case_registers({case_ctrl[31:8], enabled & ~(4'(1) << last), case_ctrl[3:0]});

    // Enable the late antenna while the first resource is held
    wait_held(0);
    $display("[%0t] first resource held, enabling antenna %0d", $time, last);
    wait_core(60);
    reg_write(ADDR_CTRL, {case_ctrl[31:8], enabled & ~(4'(1) << first), case_ctrl[3:0]});
    wait_core(20);
    disabled_window[last] = 1'b0;
    hold_pass = 1;

    // Bring the other antenna back while the second resource is held
    wait_held(1);
    $display("[%0t] second resource held, enabling antenna %0d", $time, first);
    disabled_window[first] = 1'b1;
    wait_core(60);
    reg_write(ADDR_CTRL, case_ctrl);
    wait_core(20);
    disabled_window[first] = 1'b0;
    hold_pass = -1;

    // Hold back the antenna that joined, so that the steps of the third occasion wait for its tones.
    clear_meetings();
    add_meeting(2);
    meet_at(last, 1, 0, 60);
    $display("[%0t] tone%0d_valid held for 60 cycles before its second symbol of the third occasion", $time, last);

    wait_traffic();
    wait_core(300);
    check_results(case_ctrl);

    // Write a record
    begin
      logic [31:0] word0;
      logic [31:0] word1;
      reg_read(rec_address(0, 0), word0);
      reg_read(rec_address(0, 1), word1);
      reg_write(rec_address(0, 0), ~word0);
      reg_write(rec_address(0, 1), ~word1);
      reg_expect(rec_address(0, 0), word0, 32'hFFFF_FFFF, "record word 0 after a write");
      reg_expect(rec_address(0, 1), word1, 32'hFFFF_FFFF, "record word 1 after a write");
    end
  endtask

  // ------------------------------------------------------------------
  // Resets in traffic

  task automatic start_small_pass(input string what);
    plan_case_antennas();
    traffic_begin(1);
    $display("[%0t] small case, %s", $time, what);
  endtask

  task automatic arm_ready_check();
    if (access_ack_cycle - core_release_cycle <= READY_LIMIT - 20) begin
      ready_expected = case_ctrl[7:4];
      ready_check_armed = 1'b1;
    end else begin
      $display("[%0t] CTRL written %0d cycles after the core reset, ready limit not checked",
               $time, access_ack_cycle - core_release_cycle);
    end
  endtask

  task automatic test_resets();
    bit ok;
    logic [31:0] data;
    int antenna;

    // Both resets at their minimum length from a random state
    power_on(1'b1, 1'b0);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after the register reset");
    wait_sweep_ready();
    reg_expect(ADDR_REC_PTR, 32'd0, 32'hFFFF_FFFF, "REC_PTR after reset");
    reg_expect(ADDR_OCC_COUNT, 32'd0, 32'hFFFF_FFFF, "OCC_COUNT after reset");
    load_case("small", ok);
    if (!ok) return;

    // Register reset alone during traffic
    start_small_pass("register reset in mid-traffic");
    apply_case_registers(case_ctrl);
    antenna = first_planned_antenna();
    wait_taken(antenna, 12);
    fork
      reg_access(1'b0, ADDR_REC_PTR, 32'd0, data, ok);
      begin
        wait (reg_req === 1'b1);
        repeat (1 + random_below(6)) @(posedge clk_reg);
        reg_reset_pulse(REG_RESET_MIN);
      end
    join
    reg_expect(cfg_address(0, 0), table_word[0][0], 32'hFFFF_FFFF, "CFG in the first cycle after the register reset");
    wait_traffic();
    wait_core(300);
    check_results(case_ctrl);

    // Core reset alone during traffic, with a write raised inside it
    start_small_pass("core reset in mid-resource");
    wait_taken(antenna, 20);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      begin
        wait (rst_core_n === 1'b0);
        reg_write(ADDR_NUM_RES, case_num_res, 400);
      end
    join
    start_small_pass("restarted at the occasion's first symbol");
    reg_write(ADDR_CTRL, case_ctrl);
    arm_ready_check();
    wait_traffic();
    wait_core(300);
    check_results(case_ctrl);

    // Both resets during traffic, then a write in the first register cycle
    start_small_pass("both resets in mid-resource");
    wait_taken(antenna, 25);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      reg_reset_pulse(REG_RESET_MIN);
    join
    reg_write(ADDR_NUM_RES, case_num_res);
    start_small_pass("restarted after both resets");
    reg_write(ADDR_CTRL, case_ctrl);
    arm_ready_check();
    wait_traffic();
    wait_core(300);
    check_results(case_ctrl);

    // Core reset alone when idle, then a read in the first register cycle
    core_reset_pulse(CORE_RESET_MIN);
    reg_expect(cfg_address(0, 0), table_word[0][0], 32'hFFFF_FFFF, "CFG in the first cycle after the core reset");
    wait_sweep_ready();
    reg_expect(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after the core reset");
    reg_expect(ADDR_REC_PTR, 32'd0, 32'hFFFF_FFFF, "REC_PTR after the core reset");
    reg_expect(ADDR_OCC_COUNT, 32'd0, 32'hFFFF_FFFF, "OCC_COUNT after the core reset");

    // Register reset alone when idle, then a write in the first register cycle
    reg_reset_pulse(REG_RESET_MIN);
    reg_write(cfg_address(0, 6), 32'h600D_F00D);
    reg_expect(cfg_address(0, 6), 32'h600D_F00D, 32'hFFFF_FFFF, "write in the first cycle after the register reset");
  endtask

  // ------------------------------------------------------------------
  // Scale shift of a long resource, from the arithmetic of the specification

  function automatic longint sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint sine_entry(input int index);
    return longint'($floor(32767.0 * $sin(3.141592653589793 / 2.0 * (real'(index) + 0.5) / 256.0) + 0.5));
  endfunction

  // Return {c(2n + 1), c(2n)}
  function automatic logic [1:0] gold_pair(input logic [30:0] cinit, input int n);
    logic [30:0] x1;
    logic [30:0] x2;
    x1 = 31'd1;
    x2 = cinit;
    for (int k = 0; k < 1600 + 2 * n; k++) begin
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
    return {x1[1] ^ x2[1], x1[0] ^ x2[0]};
  endfunction

  // Return {Q, I} of one processed tone
  function automatic logic [31:0] processed_tone(input longint tone_i, input longint tone_q, input logic [1:0] c,
                                                 input logic [23:0] phase, input int shift);
    longint d_i;
    longint d_q;
    longint cosine;
    longint sine;
    longint x_i;
    longint x_q;
    longint y_i;
    longint y_q;
    int i;

    // Descramble
    case (c)
      2'b00: begin d_i = tone_i; d_q = tone_q; end
      2'b01: begin d_i = tone_q; d_q = sat16(-tone_i); end
      2'b11: begin d_i = sat16(-tone_i); d_q = sat16(-tone_q); end
      default: begin d_i = sat16(-tone_q); d_q = tone_i; end
    endcase

    // Look up the phasor
    i = int'(phase[21:14]);
    case (phase[23:22])
      2'd0: begin cosine = sine_entry(255 - i); sine = sine_entry(i); end
      2'd1: begin cosine = -sine_entry(i); sine = sine_entry(255 - i); end
      2'd2: begin cosine = -sine_entry(255 - i); sine = -sine_entry(i); end
      default: begin cosine = sine_entry(i); sine = -sine_entry(255 - i); end
    endcase

    // Rotate and scale
    x_i = d_i * cosine - d_q * sine;
    x_q = d_i * sine + d_q * cosine;
    y_i = sat16((x_i + (longint'(1) <<< (14 + shift))) >>> (15 + shift));
    y_q = sat16((x_q + (longint'(1) <<< (14 + shift))) >>> (15 + shift));
    return {16'(y_q), 16'(y_i)};
  endfunction

  // One resource of comb 2 and 1 PRB with 129 hits per subcarrier, which
  // needs a scale shift of 9. Every symbol is zero except one at full
  // scale, so the grid holds that symbol's processed tones alone.
  task automatic test_scale_shift();
    localparam int SYMBOLS = 5;
    localparam int REPETITIONS = 43;
    localparam int LOUD_REPETITION = 42;
    localparam int LOUD_SYMBOL = 3;
    localparam int RE_OFFSET = 1;
    localparam int M0 = 700;
    localparam logic [30:0] CINIT = 31'h2F0C_A11B;
    localparam logic [23:0] THETA0 = 24'h3A5C21;
    localparam logic [23:0] ALPHA = 24'h0107B3;
    localparam logic [23:0] BETA = 24'h2468AC;
    logic [31:0] words [6];
    logic [255:0] grid [2];
    logic [30:0] symbol_cinit;
    int hits;
    int shift;
    int offset;
    int loud;
    $display("[%0t] scale shift of a resource with %0d symbols in %0d repetitions", $time, SYMBOLS, REPETITIONS);
    core_reset_pulse(24);
    wait_sweep_ready();

    // Write the table entry and the stimulus
    words[0] = 32'(1 | (RE_OFFSET << 3) | (1 << 8) | (SYMBOLS << 16) | (REPETITIONS << 20));
    words[1] = {1'b0, CINIT};
    words[2] = 32'(M0 << 16);
    words[3] = {8'd0, THETA0};
    words[4] = {8'd0, ALPHA};
    words[5] = {8'd0, BETA};
    for (int i = 0; i < 128; i++)
      for (int w = 0; w < 8; w++) table_word[i][w] = 32'd0;
    for (int w = 0; w < 6; w++) begin
      table_word[0][w] = words[w];
      regs_mem[w] = {cfg_address(0, w), words[w]};
    end
    case_num_res = 32'd1;
    case_ctrl = 32'h0000_00F1;
    regs_mem[6] = {ADDR_NUM_RES, case_num_res};
    regs_mem[7] = {ADDR_CTRL, case_ctrl};
    regs_count = 8;
    loud = LOUD_REPETITION * SYMBOLS + LOUD_SYMBOL;
    stim_count = SYMBOLS * REPETITIONS;
    for (int line = 0; line < stim_count; line++) begin
      stim_mem[line] = {line == loud ? 4'd1 : 4'd2, line == 0, 1'b1, line == 0, 9'd0, 16'd2};
      line_beats[line] = 2;
      line_offset[line] = 2 * line;
      line_resource[line] = 0;
    end
    resource_count = 1;
    resource_last_line[0] = stim_count - 1;
    tone_seed = 32'h6A09_E667;
    sequence_count = 0;
    for (int occasion = 0; occasion < MAX_SERIALS; occasion++) begin
      sequence_resource[occasion] = 0;
      sequence_occasion[occasion] = occasion;
      sequence_count++;
    end
    rec_mem[0] = 64'd0;
    rec_count = 1;

    // Compute the grid
    hits = REPETITIONS * ((SYMBOLS + 1) / 2);
    shift = 15;
    for (int n = 15; n >= 1; n--) if (hits <= (1 << (n - 1))) shift = n;
    offset = (RE_OFFSET + LOUD_SYMBOL % 2) % 2;
    symbol_cinit = CINIT + 31'(SYMBOLS * LOUD_REPETITION + LOUD_SYMBOL);
    grid[0] = '0;
    grid[1] = '0;
    for (int m = 0; m < 6; m++) begin
      int subcarrier;
      logic [23:0] phase;
      subcarrier = 2 * m + offset;
      phase = THETA0 + 24'(subcarrier) * ALPHA + 24'(LOUD_REPETITION) * BETA;
      grid[subcarrier / 8][32 * (subcarrier % 8) +: 32] =
          processed_tone(32767, -32767, gold_pair(symbol_cinit, M0 + m), phase, shift);
    end
    $display("[%0t] %0d hits per subcarrier, scale shift %0d, grid %h %h", $time, hits, shift, grid[1], grid[0]);
    for (int a = 0; a < ANTENNAS; a++) begin
      est_mem[a][0] = {4'd0, grid[0]};
      est_mem[a][1] = {4'd1, grid[1]};
      est_count[a] = 2;
      grid_count[a] = 1;
      grid_start[a][0] = 0;
      grid_length[a][0] = 2;
    end

    // Run it
    plan_case_antennas();
    traffic_begin(1);
    apply_case_registers(case_ctrl);
    wait_traffic();
    wait_core(300);
    check_results(case_ctrl);
    report_resource_cycles(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Memory BIST

  task automatic parse_fault(input string name);
    string text;
    if (!$value$plusargs({name, "=%s"}, text)) return;
    faults_present = 1'b1;
    $display("[%0t] SRAM fault in every model whose path holds %s", $time, text);
    if (has_text(text, "u_cfg_ram")) fault_cfg = 1'b1;
    if (has_text(text, "u_rec_ram")) fault_rec = 1'b1;
    for (int a = 0; a < ANTENNAS; a++) begin
      if (!has_text(text, $sformatf("u_ant%0d", a))) continue;
      fault_partitions[a] = 1'b1;
      if (!has_text(text, "g_bank[")) fault_banks[a] = '1;
      for (int b = 0; b < 12; b++)
        if (has_text(text, $sformatf("g_bank[%0d]", b))) fault_banks[a][b] = 1'b1;
    end
  endtask

  // March C- makes ten accesses to each of the 256 words of the single-port
  // cfg_ram, one a cycle, so done cannot come sooner. The window runs from
  // the raised start request to the acknowledge of the read that saw done.
  task automatic check_bist_length(input longint started);
    localparam int MARCH_CYCLES = 10 * 256;
    longint cycles;
    cycles = access_ack_cycle - started;
    $display("[%0t] BIST_STATUS.done seen %0d cycles after the start was raised (at least %0d)", $time, cycles, MARCH_CYCLES);
    if (cycles < MARCH_CYCLES)
      fail($sformatf("memory BIST done within %0d cycles, but March C- over cfg_ram takes %0d", cycles, MARCH_CYCLES));
  endtask

  // BIST started behind a grid that waits for estN_ready. The readout then
  // clears bank words under the march, so the result is left open, but a
  // core reset must still bring every BIST register back to 0.
  task automatic test_bist_core_reset();
    localparam int HELD = 1000000;
    localparam int WAIT_LIMIT = 4000;
    logic [31:0] status;
    bit ok;
    bit waiting;
    int waited;
    load_case("small", ok);
    if (!ok) return;
    $display("[%0t] memory BIST behind a held grid, then a core reset", $time);

    // Run the small case with every estN_ready held at 0
    plan_case_antennas();
    traffic_begin(1);
    for (int a = 0; a < ANTENNAS; a++) drop_left[a] = HELD;
    apply_case_registers(case_ctrl);
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      waiting = 1'b0;
      for (int a = 0; a < ANTENNAS; a++)
        if (plan[a] != '0 && est_valid[a] !== 1'b1) waiting = 1'b1;
    end while (waiting && waited < WAIT_LIMIT);
    if (waiting) begin
      fail("no grid offered with estN_ready held");
      return;
    end

    // Clear run and start BIST while the grid waits
    wait_core(20);
    reg_write(ADDR_CTRL, case_ctrl & ~32'h1);
    reg_write(ADDR_BIST_CTRL, 32'h1);

    // Take two or three beats once the march has written ones
    wait_core(400);
    for (int a = 0; a < ANTENNAS; a++) drop_left[a] = 0;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      waiting = 1'b0;
      for (int a = 0; a < ANTENNAS; a++) begin
        if (plan[a] == '0) continue;
        if (out_index[a] >= 2) drop_left[a] = HELD;
        else waiting = 1'b1;
      end
    end while (waiting && waited < WAIT_LIMIT);
    for (int a = 0; a < ANTENNAS; a++) drop_left[a] = HELD;
    if (waiting) fail("estimate beats not taken under BIST");
    wait_core(500);
    reg_read(ADDR_BIST_STATUS, status);
    $display("[%0t] BIST_STATUS %h before the core reset", $time, status);

    // Reset the core and check the BIST registers
    core_reset_pulse(CORE_RESET_MIN);
    for (int a = 0; a < ANTENNAS; a++) drop_left[a] = 0;
    traffic_on = 1'b0;
    bist_status_bits = 32'd0;
    wait_sweep_ready();
    reg_expect(ADDR_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS after a core reset");
    for (int a = 0; a < ANTENNAS; a++)
      reg_expect(ADDR_BIST_BANK + 16'(4 * a), 32'd0, 32'hFFFF_FFFF, $sformatf("BIST_BANK%0d after a core reset", a));
    reg_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after a core reset");
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] expected;
    int polls;
    bit ok;
    longint started;
    for (int a = 0; a < ANTENNAS; a++) fault_banks[a] = '0;
    parse_fault("sram_fault_a");
    parse_fault("sram_fault_b");
    parse_fault("sram_fault_c");

    power_on(1'b0, 1'b1);
    wait_sweep_ready();
    reg_expect(ADDR_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS before the start");

    // Start, and look at the port while it runs
    $display("[%0t] memory BIST started", $time);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    started = access_start_cycle;
    reg_expect(ADDR_BIST_STATUS, 32'h2, 32'h3, "BIST_STATUS while running");
    reg_expect(cfg_address(0, 0), 32'd0, 32'hFFFF_FFFF, "CFG read during BIST");
    reg_expect(rec_address(0, 0), 32'd0, 32'hFFFF_FFFF, "REC read during BIST");
    reg_write(cfg_address(1, 6), 32'hFFFF_FFFF);
    polls = 0;
    do begin
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 3000);
    $display("[%0t] memory BIST done after %0d polls: BIST_STATUS %h", $time, polls, status);
    check_bist_length(started);

    // Results
    expected = {24'd0, fault_rec, fault_cfg, fault_partitions, 2'b01};
    reg_expect(ADDR_BIST_STATUS, expected, 32'hFFFF_FFFF, "BIST_STATUS");
    for (int a = 0; a < ANTENNAS; a++)
      reg_expect(ADDR_BIST_BANK + 16'(4 * a), {20'd0, fault_banks[a]}, 32'hFFFF_FFFF, $sformatf("BIST_BANK%0d", a));
    bist_status_bits = {28'd0, expected[7:2] != 0, 3'b100};
    reg_expect(ADDR_STATUS, 32'h2 | bist_status_bits, 32'hFFFF_FFFF, "STATUS after BIST");
    if (faults_present) return;

    // Table and records hold zeros after a clean BIST
    for (int w = 0; w < 8; w++) reg_expect(cfg_address(0, w), 32'd0, 32'hFFFF_FFFF, "CFG after BIST");
    reg_expect(cfg_address(1, 6), 32'd0, 32'hFFFF_FFFF, "CFG written during BIST");
    reg_expect(cfg_address(127, 7), 32'd0, 32'hFFFF_FFFF, "CFG after BIST");
    reg_expect(rec_address(0, 0), 32'd0, 32'hFFFF_FFFF, "REC after BIST");
    reg_expect(rec_address(255, 1), 32'd0, 32'hFFFF_FFFF, "REC after BIST");

    // Traffic straight after BIST finds the banks cleared
    load_case("small", ok);
    if (!ok) return;
    plan_case_antennas();
    traffic_begin(1);
    apply_case_registers(case_ctrl);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    reg_expect(ADDR_BIST_STATUS, expected, 32'hFFFF_FFFF, "BIST_STATUS after a start with run set");
    wait_traffic();
    wait_core(300);
    check_results(case_ctrl);
    test_bist_core_reset();
  endtask

  // ------------------------------------------------------------------
  // Occasion stop

  task automatic load_stop_reads(output bit ok);
    string path;
    path = {case_folder, "/stop/reads.hex"};
    for (int i = 0; i < MAX_STOP_READS; i++) stop_reads[i] = '1;
    require_file(path, ok);
    if (!ok) return;
    $readmemh(path, stop_reads);
    stop_read_count = 0;
    while (stop_read_count < MAX_STOP_READS && stop_reads[stop_read_count] !== '1) stop_read_count++;
    stop_read_next = 0;
    $display("[%0t] %0d register reads expected by the model", $time, stop_read_count);
  endtask

  // The model's reads come in the order of this sequence, so each must name
  // the register that the bench reads.
  task automatic stop_expect_value(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [47:0] line;
    if (stop_read_next >= stop_read_count) begin
      fail($sformatf("%s: no model read left for %h", what, address));
      return;
    end
    line = stop_reads[stop_read_next];
    stop_read_next++;
    if (line[47:32] != address)
      fail($sformatf("%s: the model reads %h next, not %h", what, line[47:32], address));
    else if (value !== line[31:0])
      fail($sformatf("%s: read %h from %h, the model gives %h", what, value, address, line[31:0]));
  endtask

  task automatic stop_expect(input logic [15:0] address, input string what);
    logic [31:0] data;
    reg_read(address, data);
    stop_expect_value(address, data, what);
  endtask

  task automatic stop_expect_state(input string what);
    $display("[%0t] registers %s", $time, what);
    stop_expect(ADDR_CTRL, {"CTRL ", what});
    stop_expect(ADDR_STATUS, {"STATUS ", what});
    stop_expect(ADDR_OCC_COUNT, {"OCC_COUNT ", what});
    stop_expect(ADDR_OCC_STOP, {"OCC_STOP ", what});
  endtask

  function automatic void plan_stop_passes(input logic [3:0] enabled);
    for (int a = 0; a < ANTENNAS; a++) plan[a] = enabled[a] ? '1 : '0;
  endfunction

  task automatic start_stop_passes(input int count, input int hold, input logic [3:0] enabled);
    plan_stop_passes(enabled);
    hold_pass = hold;
    traffic_begin(count);
  endtask

  task automatic finish_stop_passes();
    hold_pass = -1;
    wait_traffic();
    wait_core(300);
  endtask

  // Wait for the first beat of the pass, the earlier grids and the walk end
  task automatic wait_walk(input int pass);
    bit out;
    wait_held(pass);
    do begin
      @(posedge clk_core);
      out = 1'b1;
      for (int a = 0; a < ANTENNAS; a++)
        if (plan[a][pass] && pending_head[a] < pass) out = 1'b0;
    end while (!out && !stalled);
    wait_core(100);
  endtask

  function automatic bit grids_waiting();
    for (int a = 0; a < ANTENNAS; a++)
      if (plan[a] != '0 && (drive_mode[a] == MODE_STREAM || drive_mode[a] == MODE_TAIL || est_valid[a] !== 1'b1))
        return 1'b0;
    return 1'b1;
  endfunction

  // A probe is raised a fixed number of clk_reg cycles after an edge whose
  // phase lies in the widest window over which neither the clk_core edges
  // in the next 32 clk_reg cycles nor the cycle count at the edge change.
  // It then reaches the core on the same cycle after that count every time.
  function automatic void choose_probe_window();
    int bounds [$];
    int widest;
    int reg_period_ps;
    core_period_ps = int'((core_high_ns + core_low_ns) * 1000.0);
    reg_period_ps = int'(REG_PERIOD_NS * 1000.0);
    bounds.push_back(0);
    bounds.push_back(core_period_ps);
    bounds.push_back(core_period_ps - int'(SAMPLE_NS * 1000.0));
    for (int n = 1; n <= 32; n++)
      bounds.push_back((core_period_ps - (reg_period_ps * n) % core_period_ps) % core_period_ps);
    bounds.sort();
    widest = 0;
    for (int i = 0; i + 1 < bounds.size(); i++)
      if (bounds[i + 1] - bounds[i] > widest) begin
        widest = bounds[i + 1] - bounds[i];
        probe_phase_low = bounds[i] + 2;
        probe_phase_high = bounds[i + 1] - 2;
      end
    $display("[%0t] probes raised from clk_reg edges %0d to %0d ps after a clk_core edge",
             $time, probe_phase_low, probe_phase_high);
  endfunction

  // One occasion of the small case whose grids wait at the outputs. They
  // leave from the given offset after a probe window edge, and the probe
  // access is raised PROBE_EDGES clk_reg cycles after that edge.
  task automatic stop_trial(input int offset, input logic [31:0] preset, input bit write,
                            input logic [15:0] address, input logic [31:0] data, output logic [31:0] rdata);
    int edges;
    real now;
    longint phase;
    bit done;

    // Start the occasion with the outputs held
    reg_write(ADDR_OCC_STOP, preset);
    start_stop_passes(1, -1, case_ctrl[7:4]);
    ready_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    reg_write(ADDR_CTRL, case_ctrl);
    while (!grids_waiting() && !stalled) @(posedge clk_core);
    wait_core(20);

    // Wait for an edge in the probe window and set the release
    edges = 0;
    do begin
      @(posedge clk_reg);
      now = $realtime;
      phase = longint'(now * 1000.0) % longint'(core_period_ps);
      edges++;
    end while ((phase < probe_phase_low || phase > probe_phase_high) && edges < 4000);
    if (edges >= 4000) fail("no clk_reg edge in the probe window");
    ready_hold_until = core_cycles + offset;
    $display("[%0t] probe window edge %0d ps after a clk_core edge, core cycle %0d, grids leave at %0d",
             $time, phase, core_cycles, ready_hold_until);

    // Raise the probe
    repeat (PROBE_EDGES - 1) @(posedge clk_reg);
    reg_access(write, address, data, rdata, done);
    if (!done) fail($sformatf("probe access to %h not completed", address));
    wait_traffic();
    ready_hold_until = 0;
    wait_core(300);
  endtask

  // Find the smallest offset at which a CTRL read on the probe's edge still
  // sees run at 1. There the walk end, and with a count of 1 the expiry, falls
  // on the probe's edge.
  task automatic find_walk_end_offset(output int offset, output logic [31:0] ctrl_seen);
    int low;
    int high;
    int middle;
    logic [31:0] value;
    low = 0;
    high = PROBE_OFFSETS - 1;
    offset = high;
    ctrl_seen = 32'd0;

    // Check both ends
    stop_trial(high, 32'd1, 1'b0, ADDR_CTRL, 32'd0, value);
    ctrl_seen = value;
    if (value[0] !== 1'b1) begin
      fail($sformatf("CTRL read %h with the walk end %0d cycles late, expected run at 1", value, high));
      return;
    end
    stop_trial(low, 32'd1, 1'b0, ADDR_CTRL, 32'd0, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("CTRL read %h with the walk end %0d cycles late, expected run at 0", value, low));
      return;
    end

    // Halve the interval
    while (high - low > 1) begin
      middle = (low + high) / 2;
      stop_trial(middle, 32'd1, 1'b0, ADDR_CTRL, 32'd0, value);
      $display("[%0t] offset %0d: CTRL read %h", $time, middle, value);
      if (value[0] === 1'b1) begin
        high = middle;
        ctrl_seen = value;
      end else begin
        low = middle;
      end
    end
    offset = high;
  endtask

  task automatic test_occ_stop();
    bit ok;
    int walk_end;
    logic [31:0] ctrl;
    logic [31:0] ctrl_seen;
    logic [31:0] value;
    logic [31:0] restart;
    $display("[%0t] occasion stop", $time);

    load_stop_reads(ok);
    if (!ok) return;
    core_reset_pulse(24);
    wait_sweep_ready();
    load_case("small", ok);
    if (!ok) return;
    ctrl = case_ctrl;
    restart = {ctrl[31:8], 4'b0101, ctrl[3:0]};
    choose_probe_window();

    // Reset values and the revision
    stop_expect(ADDR_ID, "ID");
    stop_expect(ADDR_OCC_STOP, "OCC_STOP after the core reset");
    stop_expect(ADDR_STATUS, "STATUS after the core reset");

    // Arm a count of 1 while the root gate is closed
    for (int i = 0; i < regs_count - 1; i++) reg_write(regs_mem[i][47:32], regs_mem[i][31:0]);
    wait_core(20);
    reg_write(ADDR_OCC_STOP, 32'd1);
    stop_expect(ADDR_OCC_STOP, "OCC_STOP written with the root gate closed");
    start_stop_passes(1, -1, ctrl[7:4]);
    reg_write(ADDR_CTRL, ctrl);
    finish_stop_passes();
    stop_expect_state("after a count of 1");
    check_records();

    // Disarm a count of 2 after one walk, then arm it again
    reg_write(ADDR_OCC_STOP, 32'd2);
    start_stop_passes(4, 1, ctrl[7:4]);
    reg_write(ADDR_CTRL, ctrl);
    wait_walk(1);
    stop_expect(ADDR_OCC_STOP, "OCC_STOP a walk into a count of 2");
    stop_expect(ADDR_OCC_COUNT, "OCC_COUNT a walk into a count of 2");
    stop_expect(ADDR_STATUS, "STATUS a walk into a count of 2");
    reg_write(ADDR_OCC_STOP, 32'd0);
    stop_expect(ADDR_OCC_STOP, "OCC_STOP disarmed");
    hold_pass = 2;
    wait_walk(2);
    stop_expect(ADDR_CTRL, "CTRL a walk after the disarm");
    stop_expect(ADDR_OCC_STOP, "OCC_STOP a walk after the disarm");
    stop_expect(ADDR_OCC_COUNT, "OCC_COUNT a walk after the disarm");
    stop_expect(ADDR_STATUS, "STATUS a walk after the disarm");
    reg_write(ADDR_OCC_STOP, 32'd2);
    finish_stop_passes();
    stop_expect_state("after the count armed again");
    check_records();

    // Place the walk end on a probe's edge
    find_walk_end_offset(walk_end, ctrl_seen);
    $display("[%0t] walk end on the probe's edge with the grids released at offset %0d", $time, walk_end);
    stop_expect_value(ADDR_CTRL, ctrl_seen, "CTRL read in the expiry cycle");
    check_records();
    core_reset_pulse(CORE_RESET_MIN);
    wait_sweep_ready();
    reg_write(ADDR_NUM_RES, case_num_res);

    // Read STATUS and OCC_STOP in the expiry cycle
    stop_trial(walk_end, 32'd1, 1'b0, ADDR_STATUS, 32'd0, value);
    stop_expect_value(ADDR_STATUS, value, "STATUS read in the expiry cycle");
    stop_expect_state("after the STATUS read in the expiry cycle");
    stop_trial(walk_end, 32'd1, 1'b0, ADDR_OCC_STOP, 32'd0, value);
    stop_expect_value(ADDR_OCC_STOP, value, "OCC_STOP read in the expiry cycle");
    stop_expect_state("after the OCC_STOP read in the expiry cycle");

    // Write OCC_STOP in the walk-end cycle, and in the cycle before it
    stop_trial(walk_end, 32'd1, 1'b1, ADDR_OCC_STOP, 32'd1, value);
    stop_expect_state("after OCC_STOP written in the walk-end cycle");
    start_stop_passes(1, -1, ctrl[7:4]);
    finish_stop_passes();
    stop_expect_state("a walk after OCC_STOP written in the walk-end cycle");
    stop_trial(walk_end + 1, 32'd1, 1'b1, ADDR_OCC_STOP, 32'd1, value);
    stop_expect_state("after OCC_STOP written a cycle before the walk end");

    // Write CTRL in the expiry cycle, and in the cycle after it
    stop_trial(walk_end, 32'd1, 1'b1, ADDR_CTRL, restart, value);
    stop_expect_state("after CTRL written in the expiry cycle");
    stop_trial(walk_end - 1, 32'd1, 1'b1, ADDR_CTRL, restart, value);
    stop_expect_state("after CTRL written a cycle after the expiry");
    reg_write(ADDR_OCC_STOP, 32'd1);
    stop_expect(ADDR_STATUS, "STATUS after stop_hit cleared by OCC_STOP");
    start_stop_passes(1, -1, restart[7:4]);
    finish_stop_passes();
    stop_expect_state("a walk after the restart");
    check_records();

    // Reset the core in mid-count
    reg_write(ADDR_OCC_STOP, 32'd3);
    start_stop_passes(2, 1, ctrl[7:4]);
    reg_write(ADDR_CTRL, ctrl);
    wait_walk(1);
    stop_expect(ADDR_OCC_STOP, "OCC_STOP before the core reset");
    core_reset_pulse(CORE_RESET_MIN);
    wait_sweep_ready();
    stop_expect_state("after a core reset in mid-count");
    reg_write(ADDR_NUM_RES, case_num_res);
    reg_write(ADDR_OCC_STOP, 32'd1);
    start_stop_passes(1, -1, ctrl[7:4]);
    reg_write(ADDR_CTRL, ctrl);
    finish_stop_passes();
    stop_expect_state("a walk after the core reset");
    check_records();

    // Reset the register port in mid-count
    reg_write(ADDR_OCC_STOP, 32'd3);
    start_stop_passes(3, 1, ctrl[7:4]);
    reg_write(ADDR_CTRL, ctrl);
    wait_walk(1);
    stop_expect(ADDR_OCC_STOP, "OCC_STOP before the register reset");
    reg_reset_pulse(REG_RESET_MIN);
    stop_expect_state("after a register reset in mid-count");
    finish_stop_passes();
    stop_expect_state("after the count expired");
    check_records();

    // Clear run before the count expires, then restart
    reg_write(ADDR_OCC_STOP, 32'd2);
    start_stop_passes(2, 1, ctrl[7:4]);
    reg_write(ADDR_CTRL, ctrl);
    wait_walk(1);
    reg_write(ADDR_CTRL, ctrl & ~32'd1);
    finish_stop_passes();
    stop_expect_state("after run cleared in mid-count");
    start_stop_passes(1, -1, ctrl[7:4]);
    expected_record[expected_records - 1][23:8] = expected_record[expected_records - 2][23:8];
    reg_write(ADDR_CTRL, ctrl);
    finish_stop_passes();
    stop_expect_state("after the walk restarted");
    check_records();

    // Count 3 over muted occasions and a walk with no runnable resource
    core_reset_pulse(24);
    wait_sweep_ready();
    run_case("stop", 0, 0, 1'b0);
    if (stop_read_next != stop_read_count)
      fail($sformatf("%0d of the model's reads were not made", stop_read_count - stop_read_next));
  endtask

  // ------------------------------------------------------------------
  // Resource handover

  function automatic void expect_record(input int resource, input int occasion);
    logic [63:0] record;
    record = rec_mem[resource];
    record[23:8] = 16'(occasion);
    expected_record[expected_records++] = record;
  endfunction

  // The symbol buffer starts the given pass on every antenna that sends one.
  function automatic void rewind_drivers(input int pass);
    for (int a = 0; a < ANTENNAS; a++)
      if (drive_mode[a] == MODE_STREAM) start_pass(a, pass);
  endfunction

  function automatic bit intake_settled();
    for (int a = 0; a < ANTENNAS; a++) begin
      if (drive_mode[a] == MODE_TAIL) return 1'b0;
      if (drive_mode[a] == MODE_STREAM && !barred(a, drive_pass[a], drive_line[a])) return 1'b0;
      if (pending_head[a] != pending_tail[a]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every antenna has sent what its bars allow and every grid due has left.
  task automatic wait_settled();
    longint start;
    start = core_cycles;
    while (!intake_settled() && !stalled) @(posedge clk_core);
    traffic_on = 1'b0;
    $display("[%0t] intake settled after %0d cycles: %0d grids, %0d beats checked",
             $time, core_cycles - start, grids_checked, beats_checked);
  endtask

  task automatic wait_grids_offered();
    int waited;
    bit offered;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      offered = 1'b1;
      for (int a = 0; a < ANTENNAS; a++)
        if (plan[a] != '0 && est_valid[a] !== 1'b1) offered = 1'b0;
    end while (!offered && waited < 4000);
    if (!offered) fail("the first grid was not offered on every antenna");
  endtask

  task automatic wait_grids_out(input int serials);
    bit out;
    do begin
      @(posedge clk_core);
      out = 1'b1;
      for (int k = 0; k < serials; k++)
        for (int a = 0; a < ANTENNAS; a++)
          if (grid_expected(a, k) && !grid_out[a][k]) out = 1'b0;
    end while (!out && !stalled);
  endtask

  task automatic start_handover_case(input string name, output bit ok);
    core_reset_pulse(24);
    wait_sweep_ready();
    load_case(name, ok);
    if (!ok) return;
    clear_meetings();
    plan_stop_passes(case_ctrl[7:4]);
  endtask

  // The occasion stop ends the walk after the resource's last symbol, and
  // the symbol buffer offers the next occasion's first symbol in the next
  // cycle. No beat may be taken before CTRL restarts the scheduler.
  task automatic test_restart_after_stop();
    bit ok;
    logic [31:0] status;
    int polls;
    $display("[%0t] occasion stop with the next occasion offered at once", $time);
    start_handover_case("restart", ok);
    if (!ok) return;

    // Run one walk with a count of 1
    traffic_begin(2);
    for (int a = 0; a < ANTENNAS; a++) bar_line[a][1] = 0;
    for (int i = 0; i < regs_count - 1; i++) reg_write(regs_mem[i][47:32], regs_mem[i][31:0]);
    reg_write(ADDR_OCC_STOP, 32'd1);
    reg_write(ADDR_CTRL, case_ctrl);

    // Wait for the grid and the stop
    wait_grids_out(1);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[4] !== 1'b1 && polls < 20);
    if (status[4] !== 1'b1) fail($sformatf("STATUS %h after the count of 1 expired, expected stop_hit", status));
    reg_expect(ADDR_CTRL, case_ctrl & ~32'd1, 32'hFFFF_FFFF, "CTRL after the occasion stop");
    reg_expect(ADDR_OCC_COUNT, 32'd1, 32'hFFFF_FFFF, "OCC_COUNT after the occasion stop");
    wait_core(200);
    $display("[%0t] stopped with %0d beats taken on tone0, restarting", $time, stream_taken[0]);

    // Restart and run the next occasion
    for (int a = 0; a < ANTENNAS; a++) bar_line[a][1] = -1;
    reg_write(ADDR_CTRL, case_ctrl);
    wait_traffic();
    wait_core(300);
    check_records();
  endtask

  // Run is cleared while the last symbol of resource 0 is held halfway, and
  // resource 1 is offered right after it. Resource 1 never runs in that walk.
  task automatic test_run_cleared_in_last_symbol();
    bit ok;
    int last;
    $display("[%0t] run cleared in the last symbol of a resource", $time);
    start_handover_case("handover", ok);
    if (!ok) return;
    last = resource_last_line[0];

    // Hold every antenna inside the last symbol
    traffic_begin(2);
    expected_records = 0;
    add_meeting(0);
    for (int a = 0; a < ANTENNAS; a++) begin
      meet_at(a, last, 2, 400);
      bar_line[a][0] = last + 1;
      bar_line[a][1] = 0;
    end
    apply_case_registers(case_ctrl);
    while (meet_cycle < 0 && meet_next == 0 && !stalled) @(posedge clk_core);

    // Clear run before the symbol goes on
    reg_write(ADDR_CTRL, case_ctrl & ~32'd1);
    if (meet_next != 0) fail("the last symbol went on before run was cleared");
    $display("[%0t] run cleared with beat 2 of stim.hex line %0d held", $time, last + 1);
    wait_settled();
    wait_core(400);
    expect_record(0, 0);
    reg_expect(ADDR_REC_PTR, 32'd1, 32'hFFFF_FFFF, "REC_PTR after run was cleared");
    reg_expect(ADDR_OCC_COUNT, 32'd0, 32'hFFFF_FFFF, "OCC_COUNT after run was cleared");
    reg_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after run was cleared");

    // Restart the same occasion from resource 0
    rewind_drivers(1);
    wait_core(100);
    for (int a = 0; a < ANTENNAS; a++) bar_line[a][1] = -1;
    traffic_on = 1'b1;
    reg_write(ADDR_CTRL, case_ctrl);
    wait_traffic();
    wait_core(300);
    expect_record(0, 0);
    expect_record(1, 0);
    check_records();
    clear_meetings();
  endtask

  // Every grid of resource 0 waits at the outputs while the host changes
  // what resource 1 would read: 0 clears run, 1 rewrites words 1 to 5 of
  // resource 1, 2 narrows ant_en to 0x3, 3 writes NUM_RES 1.
  task automatic test_held_grid(input int change);
    string names [4] = '{"run cleared", "resource 1 rewritten", "ant_en 0x3", "NUM_RES 1"};
    bit ok;
    logic [31:0] old_words [6];
    int cut;
    $display("[%0t] first grid held, %s", $time, names[change]);

    // Keep the words that resource 1 starts with
    if (change == 1) begin
      start_handover_case("handover", ok);
      if (!ok) return;
      for (int w = 1; w <= 5; w++) old_words[w] = table_word[1][w];
      load_case("rewrite", ok);
    end else begin
      start_handover_case("handover", ok);
    end
    if (!ok) return;
    cut = resource_last_line[0] + 1;

    // Start with every grid held
    traffic_begin(change == 3 ? 2 : 1);
    expected_records = 0;
    for (int a = 0; a < ANTENNAS; a++)
      if (change == 0 || change == 3 || (change == 2 && a >= 2)) bar_line[a][0] = cut;
    ready_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < regs_count - 1; i++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = regs_mem[i][47:32];
      data = regs_mem[i][31:0];
      if (change == 1 && address >= cfg_address(1, 1) && address <= cfg_address(1, 5))
        data = old_words[(address - cfg_address(1, 0)) >> 2];
      reg_write(address, data);
    end
    reg_write(ADDR_CTRL, case_ctrl);
    wait_grids_offered();
    wait_core(20);

    // Change the next resource's settings under the hold
    case (change)
      0: reg_write(ADDR_CTRL, case_ctrl & ~32'd1);
      1: for (int w = 1; w <= 5; w++) reg_write(cfg_address(1, w), table_word[1][w]);
      2: reg_write(ADDR_CTRL, {case_ctrl[31:8], 4'b0011, case_ctrl[3:0]});
      default: begin
        reg_write(ADDR_NUM_RES, 32'd1);
        // The symbol buffer follows NUM_RES and offers the next occasion.
        stim_count = cut;
        rewind_drivers(1);
      end
    endcase
    wait_core(300);
    $display("[%0t] grids released", $time);
    ready_hold_until = 0;

    // Check what ran
    wait_settled();
    wait_core(300);
    expect_record(0, 0);
    case (change)
      0: begin
        reg_expect(ADDR_OCC_COUNT, 32'd0, 32'hFFFF_FFFF, "OCC_COUNT with resource 1 never run");
        reg_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS with resource 1 never run");
      end
      3: begin
        expect_record(0, 1);
        reg_expect(ADDR_OCC_COUNT, 32'd2, 32'hFFFF_FFFF, "OCC_COUNT after two walks of resource 0");
      end
      default: expect_record(1, 0);
    endcase
    check_records();
  endtask

  task automatic test_handover();
    test_restart_after_stop();
    test_run_cleared_in_last_symbol();
    for (int change = 0; change < 4; change++) test_held_grid(change);
  endtask

  // ------------------------------------------------------------------
  // Run selection

  task automatic run_tests();
    bit selected;
    selected = 1'b0;
    if (test_selected("resets")) begin
      selected = 1'b1;
      test_resets();
    end
    if (test_selected("bist")) begin
      selected = 1'b1;
      test_bist();
    end
    if (!selected) begin
      power_on(1'b0, 1'b0);
      wait_sweep_ready();
    end
    if (test_selected("regs")) begin
      selected = 1'b1;
      test_register_map();
      test_cfg_during_walk();
      sweep_core_reset();
      wait_sweep_ready();
      sweep_register_reset();
      test_antenna_switch();
      test_scan_mode_resets();
      test_occ_stop();
    end
    if (test_selected("stop")) begin
      selected = 1'b1;
      test_occ_stop();
    end
    if (test_selected("handover")) begin
      selected = 1'b1;
      test_handover();
    end
    foreach (case_names[i]) begin
      if (!test_selected(case_names[i])) continue;
      if (selected) begin
        core_reset_pulse(24);
        wait_sweep_ready();
      end
      selected = 1'b1;
      run_case(case_names[i], case_names[i] == "stalls" ? 30 : 0, case_names[i] == "stalls" ? 30 : 0,
               case_names[i] == "workload");
    end
    if (test_selected("saturation")) test_scale_shift();
    if (!selected) fail({"no known test in +test=", test_list});
  endtask

  initial begin
    for (int a = 0; a < ANTENNAS; a++) begin
      drive_mode[a] = MODE_OFF;
      drive_pass[a] = 0;
      drive_line[a] = 0;
      drive_beat[a] = 0;
      drive_state[a] = 32'd1;
      beat_data[a] = '0;
      beat_first[a] = 1'b0;
      beat_last[a] = 1'b0;
      beat_loaded[a] = 1'b0;
      tail_left[a] = 0;
      gap_left[a] = 0;
      drop_left[a] = 0;
      stream_taken[a] = 0;
      disabled_window[a] = 1'b0;
      pause_line[a] = -1;
      pause_left[a] = 0;
      hold_grid[a] = -1;
      hold_left[a] = 0;
      plan[a] = '0;
      fault_banks[a] = '0;
      est_count[a] = 0;
      grid_count[a] = 0;
    end
    clear_grids();
    clear_bars();

    $timeformat(-9, 3, " ns", 0);

    // Plusargs
    if (!$value$plusargs("test=%s", test_list)) test_list = "";
    if (!$value$plusargs("case_folder=%s", case_folder)) case_folder = "tests/cases";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 32'd0) random_state = 32'd1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.709;
    core_high_ns = $floor(core_period_ns * 1000.0 / 2.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    reg_phase_ns = 1.37 + 0.001 * random_below(3000);
    $display("[%0t] test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns from %0.3f ns",
             $time, test_list, seed, core_period_ns, REG_PERIOD_NS, reg_phase_ns);

    fork
      core_clock();
      reg_clock();
    join_none

    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none

    run_tests();
    finish_run();
  end

endmodule
