`timescale 1ns/1ps

module mendoza_ace_tb;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_SETS = 512;
  localparam int MAX_RESULT_WORDS = MAX_SETS * 21;
  localparam int ERROR_LIMIT = 10;
  localparam int ESTIMATE_LATENCY = 92;
  localparam int DROP_EDGES = 15;

  // the estimate of zero sums in every field, the CORDIC angle of (0, 0) divided by M on its nearest branch
  localparam logic [15:0] ZERO_ESTIMATE_BPSK = 16'h2383;
  localparam logic [15:0] ZERO_ESTIMATE_QPSK = 16'h51C1;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_DELAY = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_SEQUENCE = 12'h010;
  localparam logic [11:0] ADDR_ESTIMATE_01 = 12'h014;
  localparam logic [11:0] ADDR_ESTIMATE_23 = 12'h018;
  localparam logic [11:0] ADDR_CONFIGURATION = 12'h01C;
  localparam logic [11:0] ADDR_READOUT = 12'h020;
  localparam logic [11:0] ADDR_PROFILE = 12'h040;
  localparam logic [31:0] CONTROL_MASK = 32'h0000FF71;
  localparam logic [31:0] DELAY_MASK = 32'h00077777;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [79:0] fe_sample = '0;
  logic fe_sample_valid = 1'b0;
  wire [63:0] fe_estimate;
  wire fe_estimate_valid;
  logic hclk = 1'b0;
  logic ahb_hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  mendoza_ace dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_sample(fe_sample),
    .fe_sample_valid(fe_sample_valid),
    .fe_estimate(fe_estimate),
    .fe_estimate_valid(fe_estimate_valid),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  real clk_period = 7.14;
  real hclk_period = 20.0;
  real hclk_offset = 3.3;
  real clk_lead = 0.25;
  real hclk_lead = 0.5;
  real watchdog_ns = 100000.0;
  int lags_file = 0;
  int lags_dut = 0;
  bit clocks_on = 1'b0;
  bit verbose = 1'b0;
  bit checks_on = 1'b0;
  int errors = 0;
  longint cyc = 0;
  longint hcyc = 0;
  logic clk_sample = 1'b0;
  logic hclk_sample = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR t=%0.3f ns clk cycle %0d: %s", $realtime, cyc, message);
    if (errors >= ERROR_LIMIT) begin
      $display("error limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("ERROR t=%0.3f ns clk cycle %0d: %s", $realtime, cyc, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // sweep edges are placed at absolute times through this task
  // The simulator files a negative # delay at a time already passed and stops with a missed time slot, so
  // an edge placed before the current time fails the run with its time instead.
  task automatic wait_until(input realtime when);
    if (when < $realtime - 0.0005) fatal($sformatf("a sweep edge was placed at %0.3f ns, in the past", when));
    else #(when - $realtime);
  endtask

  // clocks
  // each clock has a sample strobe shortly before its rising edge, where outputs are judged
  initial begin : compute_clock
    wait (clocks_on);
    forever begin
      #(clk_period / 2.0 - clk_lead);
      clk_sample = 1'b1;
      #(clk_lead);
      clk = 1'b1;
      clk_sample = 1'b0;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    wait (clocks_on);
    #(hclk_offset);
    forever begin
      #(hclk_period / 2.0 - hclk_lead);
      hclk_sample = 1'b1;
      #(hclk_lead);
      hclk = 1'b1;
      hclk_sample = 1'b0;
      #(hclk_period / 2.0);
      hclk = 1'b0;
    end
  end

  always @(posedge clk) cyc <= cyc + 1;
  always @(posedge hclk) hcyc <= hcyc + 1;

  realtime clk_rise = 0.0;
  always @(posedge clk) clk_rise = $realtime;

  function automatic realtime next_clk_rise(realtime after);
    realtime t;
    t = clk_rise;
    while (t <= after) t += clk_period;
    return t;
  endfunction

  realtime hclk_fall = 0.0;
  always @(negedge hclk) hclk_fall = $realtime;

  function automatic realtime next_hclk_fall(realtime after);
    realtime t;
    t = hclk_fall;
    while (t <= after) t += hclk_period;
    return t;
  endfunction

  // the nearest clk edge of either polarity to a future time
  function automatic real clk_edge_distance(realtime when);
    real x;
    x = (when - clk_rise) / (clk_period / 2.0);
    x = x - $floor(x);
    return (x < 0.5 ? x : 1.0 - x) * clk_period / 2.0;
  endfunction

  // vectors
  typedef struct {
    string name;
    logic [31:0] control;
    logic [31:0] delay;
    int samples;
    int sets;
    int k;
    int window;
  } case_t;

  logic [79:0] samples [MAX_SAMPLES];
  logic [63:0] estimates [MAX_SETS];
  logic [31:0] results [MAX_RESULT_WORDS];
  logic [31:0] settings_words [4];
  case_t cur;

  task automatic require_lines(input string path, input int expected);
    int fd;
    int count = 0;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) fatal($sformatf("vector file %s is missing", path));
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) > 0 && line.len() > 1) count++;
    end
    $fclose(fd);
    if (count != expected) fatal($sformatf("vector file %s has %0d lines, expected %0d", path, count, expected));
  endtask

  task automatic read_lags();
    int fd;
    int n;
    fd = $fopen("tests/cases/LAGS", "r");
    if (fd == 0) fatal("tests/cases/LAGS is missing");
    n = $fscanf(fd, "%d", lags_file);
    $fclose(fd);
    if (n != 1 || lags_file < 1 || lags_file > 4) fatal("tests/cases/LAGS does not hold a value from 1 to 4");
  endtask

  task automatic read_case_body(input string name, output case_t c);
    string path;
    path = {"tests/cases/", name, "/settings.hex"};
    require_lines(path, 4);
    $readmemh(path, settings_words);
    c.name = name;
    c.control = settings_words[0];
    c.delay = settings_words[1];
    c.samples = settings_words[2];
    c.sets = settings_words[3];
    c.k = 7 + int'(c.control[6:4]);
    c.window = int'(c.control[15:8]) + 1;
    if (c.samples > MAX_SAMPLES || c.sets > MAX_SETS) fatal($sformatf("case %s is larger than the bench's buffers", name));
    if (c.sets != (c.samples >> c.k)) fatal($sformatf("case %s lists %0d sets for %0d samples at k = %0d", name, c.sets, c.samples, c.k));
  endtask

  task automatic load_vectors_body(input case_t c);
    string base;
    base = {"tests/cases/", c.name, "/"};
    require_lines({base, "samples.hex"}, c.samples);
    require_lines({base, "estimates.hex"}, c.sets);
    require_lines({base, "results.hex"}, c.sets * (5 + 4 * lags_file));
    $readmemh({base, "samples.hex"}, samples);
    $readmemh({base, "estimates.hex"}, estimates);
    $readmemh({base, "results.hex"}, results);
    cur = c;
  endtask

  // one process reads every vector file, so that the readers exist once
  string load_name = "";
  bit load_all = 1'b0;
  bit load_request = 1'b0;
  bit load_done = 1'b0;
  case_t loaded;

  initial begin : vector_loader
    forever begin
      wait (load_request);
      load_request = 1'b0;
      read_case_body(load_name, loaded);
      if (load_all) load_vectors_body(loaded);
      load_done = 1'b1;
    end
  end

  task automatic read_case(input string name, output case_t c);
    load_name = name;
    load_all = 1'b0;
    load_done = 1'b0;
    load_request = 1'b1;
    wait (load_done);
    c = loaded;
  endtask

  task automatic load_vectors(input case_t c);
    load_name = c.name;
    load_all = 1'b1;
    load_done = 1'b0;
    load_request = 1'b1;
    wait (load_done);
  endtask

  // result log
  // every set seen on fe_estimate, in order, with its sequence number and expected register contents
  typedef struct {
    int seq;
    logic [63:0] estimate;
    logic [3:0][31:0] readout;
    logic [15:0][15:0] profile;
    logic window_full;
    longint cycle;
    realtime time_ns;
    bit dropped;
  } result_set_t;

  result_set_t result_log [$];
  result_set_t zero_set;
  int seq_counter = 0;

  // compute side monitor
  bit st_live = 1'b0;
  bit st_aborted = 1'b0;
  int st_k = 7;
  int st_sets = 0;
  int st_got = 0;
  int st_log_base = 0;
  longint st_seg_end [MAX_SETS];
  longint st_first_cyc = -1;
  longint st_start_cyc = -1;
  longint st_last_cyc = -1;
  longint st_first_accepted = 0;
  longint st_last_accepted = 0;
  longint accepted_total = 0;
  longint worst_latency = 0;
  real worst_latency_pct = 0.0;
  logic [63:0] estimate_hold = '0;
  int sets_total = 0;

  typedef enum int {DRIVE_IDLE, DRIVE_GARBAGE, DRIVE_STREAM, DRIVE_TAIL, DRIVE_ZERO, DRIVE_PHASOR, DRIVE_PATTERN} drive_mode_t;
  drive_mode_t drv_mode = DRIVE_IDLE;
  int drv_i = 0;
  int drv_n = 0;
  int drv_gap_left = 0;
  int drv_random_from = -1;
  int drv_extra_sent = 0;
  bit drv_extra = 1'b0;
  bit drv_tail = 1'b0;
  int drv_garbage_left = 0;
  bit drv_gap_after [MAX_SETS];
  int drv_index = -1;
  bit drv_probe = 1'b0;
  int drv_phase = 0;

  // settings probe: a stream of zero samples, whose first set shows k by its timing and the mode by its value
  bit probe_on = 1'b0;
  longint probe_first_cyc = -1;
  longint probe_set_cyc = -1;
  logic [63:0] probe_estimate = '0;

  // generated stream, whose sets are logged without vectors
  bit pattern_on = 1'b0;
  bit drv_pattern = 1'b0;
  int pattern_index = 0;
  int pattern_length = 0;
  longint pattern_first_cyc = -1;
  logic [63:0] pattern_sets [$];
  longint pattern_latency [$];

  // a set is not sent to the register block when rst_n falls before the clk edge after the one that loads it
  always @(negedge rst_n) begin
    seq_counter = 0;
    estimate_hold = '0;
    if (st_live) st_aborted = 1'b1;
    if (result_log.size() > 0) begin
      realtime load_edge;
      load_edge = result_log[result_log.size() - 1].time_ns + clk_lead;
      if ($realtime > load_edge - clk_lead && $realtime < load_edge + clk_period - 0.001 && ($realtime - load_edge > 0.001 || load_edge - $realtime > 0.001))
        result_log[result_log.size() - 1].dropped = 1'b1;
    end
  end

  function automatic void log_set(logic [63:0] estimate, int index, bit expected);
    result_set_t entry;
    int base;
    entry = zero_set;
    entry.seq = seq_counter;
    entry.estimate = estimate;
    entry.cycle = cyc;
    entry.time_ns = $realtime;
    if (expected) begin
      base = index * (5 + 4 * lags_file);
      for (int b = 0; b < 4; b++) entry.readout[b] = results[base + b];
      for (int b = 0; b < 4; b++)
        for (int j = 0; j < lags_file; j++)
          entry.profile[b * 4 + j] = results[base + 4 + b * lags_file + j][15:0];
      entry.window_full = results[base + 4 + 4 * lags_file][0];
    end
    result_log.push_back(entry);
    set_logged();
  endfunction

  function automatic void compute_monitor();
    longint latency;
    real pct;
    if (!rst_n) begin
      if (fe_estimate_valid) fail("fe_estimate_valid is high while rst_n is asserted");
      if (fe_estimate != 64'd0) fail($sformatf("fe_estimate is %h while rst_n is asserted", fe_estimate));
      estimate_hold = '0;
      return;
    end
    if (probe_on && fe_sample_valid && drv_probe && probe_first_cyc < 0) probe_first_cyc = cyc;
    if (pattern_on && fe_sample_valid && drv_pattern && pattern_first_cyc < 0) pattern_first_cyc = cyc;
    if (fe_sample_valid && drv_index >= 0) begin
      accepted_total++;
      if (drv_index == 0 && st_start_cyc < 0) st_start_cyc = cyc;
      if (st_live && !st_aborted && drv_index < (st_sets << st_k) && ((drv_index + 1) % (1 << st_k)) == 0)
        st_seg_end[drv_index >> st_k] = cyc;
    end
    if (fe_estimate_valid) begin
      seq_counter = (seq_counter + 1) % 65536;
      sets_total++;
      if (probe_on) begin
        if (probe_set_cyc < 0) begin
          probe_set_cyc = cyc;
          probe_estimate = fe_estimate;
        end
        log_set(fe_estimate, 0, 1'b0);
      end else if (pattern_on) begin
        pattern_sets.push_back(fe_estimate);
        pattern_latency.push_back(cyc - pattern_first_cyc);
        log_set(fe_estimate, 0, 1'b0);
      end else if (!st_live || st_aborted || st_got >= st_sets) begin
        fail($sformatf("estimate set %h sent when no set is due", fe_estimate));
        log_set(fe_estimate, 0, 1'b0);
      end else if (st_seg_end[st_got] < 0) begin
        fail($sformatf("estimate set %0d of %s (%h) sent before its segment ended", st_got, cur.name, fe_estimate));
        log_set(fe_estimate, 0, 1'b0);
        st_aborted = 1'b1;
      end else begin
        latency = cyc - st_seg_end[st_got];
        pct = real'(latency) * 100.0 / real'(1 << st_k);
        if (pct > worst_latency_pct) worst_latency_pct = pct;
        if (latency > worst_latency) worst_latency = latency;
        if (fe_estimate != estimates[st_got])
          fail($sformatf("%s set %0d: fe_estimate %h, expected %h", cur.name, st_got, fe_estimate, estimates[st_got]));
        if (latency > (1 << st_k))
          fail($sformatf("%s set %0d: latency %0d cycles exceeds 2^k = %0d", cur.name, st_got, latency, 1 << st_k));
        if (latency != ESTIMATE_LATENCY)
          fail($sformatf("%s set %0d: latency %0d cycles, expected %0d", cur.name, st_got, latency, ESTIMATE_LATENCY));
        if (st_first_cyc < 0) begin
          st_first_cyc = cyc;
          st_first_accepted = accepted_total;
        end
        st_last_cyc = cyc;
        st_last_accepted = accepted_total;
        log_set(estimates[st_got], st_got, 1'b1);
        st_got++;
      end
    end else if (fe_estimate != estimate_hold) begin
      fail($sformatf("fe_estimate changed from %h to %h without fe_estimate_valid", estimate_hold, fe_estimate));
    end
    estimate_hold = fe_estimate;
    if (st_live && !st_aborted && st_got < st_sets && st_seg_end[st_got] >= 0 && cyc - st_seg_end[st_got] > (1 << st_k)) begin
      fail($sformatf("%s set %0d missing %0d cycles after its segment ended", cur.name, st_got, cyc - st_seg_end[st_got]));
      st_aborted = 1'b1;
    end
  endfunction

  always @(posedge clk_sample) if (checks_on) compute_monitor();

  // amplitude 100, advancing a sixteenth of a turn per sample
  function automatic logic [15:0] phasor_sample(int n);
    real angle;
    angle = 2.0 * 3.14159265358979 * real'(n) / 16.0;
    return {8'(int'(100.0 * $cos(angle))), 8'(int'(100.0 * $sin(angle)))};
  endfunction

  // generated stream at k = 7
  // The reference is (100, 40) and antenna 4 its negative, so antenna 4 reads a half turn and is rotated by it
  // from the third segment on. Antennas 2 and 3 are zero, so the decision of baseline 0 is the quadrant of the
  // rotated antenna 4 alone. Antenna 1 is j times the reference on the last sample of each segment and zero
  // elsewhere, so rotating that one sample of antenna 4 by the wrong estimate moves antenna 1 to its other branch.
  function automatic logic [79:0] pattern_sample(int n);
    logic [79:0] data;
    data = '0;
    data[15:0] = {8'sd100, 8'sd40};
    data[79:64] = {-8'sd100, -8'sd40};
    if ((n % 128) == 127) data[31:16] = {-8'sd40, 8'sd100};
    return data;
  endfunction

  // sample driver
  // data is random whenever valid is low, so that a design taking data without valid fails
  function automatic void drive_sample();
    bit valid;
    int index;
    logic [79:0] data;
    valid = 1'b0;
    index = -1;
    drv_probe = 1'b0;
    drv_pattern = 1'b0;
    data = {16'($urandom), $urandom, $urandom};
    case (drv_mode)
      DRIVE_ZERO: begin
        valid = 1'b1;
        data = '0;
        drv_probe = 1'b1;
      end
      DRIVE_PHASOR: begin
        valid = 1'b1;
        data = {5{phasor_sample(drv_phase)}};
        drv_phase = (drv_phase + 1) % 16;
        drv_probe = 1'b1;
      end
      DRIVE_PATTERN: begin
        valid = 1'b1;
        data = pattern_sample(pattern_index);
        drv_pattern = 1'b1;
        pattern_index++;
        if (pattern_index >= pattern_length) drv_mode = drv_tail ? DRIVE_TAIL : DRIVE_IDLE;
      end
      DRIVE_GARBAGE: begin
        valid = 1'b1;
        if (drv_garbage_left > 0) begin
          drv_garbage_left--;
          if (drv_garbage_left == 0) drv_mode = DRIVE_IDLE;
        end
      end
      // the reference's data-aided product has an imaginary part of 127 against any decision
      DRIVE_TAIL: begin
        valid = 1'b1;
        data[15:0] = 16'h7F00;
      end
      DRIVE_STREAM: begin
        if (drv_gap_left > 0) begin
          drv_gap_left--;
        end else if (drv_i < drv_n) begin
          valid = 1'b1;
          if (drv_random_from >= 0 && (drv_i >> st_k) >= drv_random_from) valid = 1'($urandom_range(0, 1));
          if (valid) begin
            data = samples[drv_i];
            index = drv_i;
            drv_i++;
            if ((drv_i % (1 << st_k)) == 0 && drv_gap_after[(drv_i >> st_k) - 1]) drv_gap_left = 300;
          end
        end else if (drv_extra && st_got < st_sets && drv_extra_sent < (1 << st_k) - 1) begin
          valid = 1'b1;
          data = samples[drv_extra_sent];
          index = drv_n + drv_extra_sent;
          drv_extra_sent++;
        end else begin
          drv_mode = drv_tail ? DRIVE_TAIL : DRIVE_IDLE;
        end
      end
      default: ;
    endcase
    fe_sample = data;
    fe_sample_valid = valid;
    drv_index = index;
  endfunction

  always @(negedge clk) drive_sample();

  task automatic start_stream(input int nseg, input int random_from = -1);
    st_k = cur.k;
    st_sets = nseg;
    st_got = 0;
    for (int g = 0; g < MAX_SETS; g++) st_seg_end[g] = -1;
    st_log_base = result_log.size();
    st_first_cyc = -1;
    st_start_cyc = -1;
    st_last_cyc = -1;
    st_aborted = 1'b0;
    st_live = 1'b1;
    drv_n = nseg << cur.k;
    drv_i = 0;
    drv_gap_left = 0;
    drv_extra_sent = 0;
    drv_random_from = random_from;
    @(negedge clk);
    drv_mode = DRIVE_STREAM;
    if (verbose) $display("t=%0.3f ns clk cycle %0d: %s stream of %0d segments", $realtime, cyc, cur.name, nseg);
  endtask

  task automatic wait_stream_done(input bit tail = 1'b1);
    wait ((st_got >= st_sets && drv_mode != DRIVE_STREAM) || st_aborted);
    if (tail) repeat ((1 << st_k) + 40) @(posedge clk);
    if (!st_aborted && st_got != st_sets) fail($sformatf("%s: %0d of %0d sets seen", cur.name, st_got, st_sets));
    st_live = 1'b0;
    for (int g = 0; g < MAX_SETS; g++) drv_gap_after[g] = 1'b0;
    drv_extra = 1'b0;
  endtask

  // AHB master
  typedef enum int {OP_DUT, OP_IDLE, OP_BUSY, OP_OTHER} op_kind_t;

  typedef struct {
    op_kind_t kind;
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    bit sequential;
    bit [2:0] burst;
    bit [3:0] prot;
    int waits;
    int gap;
    bit [31:0] rdata;
    bit error;
    bit done;
    longint done_hcyc;
  } ahb_op_t;

  ahb_op_t ops [$];
  bit dphase_dut = 1'b0;
  bit other_ready = 1'b1;
  bit engine_active = 1'b0;
  bit bus_locked = 1'b0;
  bit release_hreset_on_drive = 1'b0;
  bit probe_mode = 1'b0;

  // the bus ready is the selected slave's: this slave's own output during its data phases
  assign ahb_hready = dphase_dut ? ahb_hreadyout : other_ready;

  task automatic bus_lock();
    while (bus_locked) @(posedge hclk);
    bus_locked = 1'b1;
    clear_queue();
  endtask

  task automatic bus_unlock();
    bus_locked = 1'b0;
  endtask

  function automatic ahb_op_t new_op(op_kind_t kind, bit write, bit [11:0] address, bit [31:0] wdata, int gap, bit [2:0] size);
    ahb_op_t op;
    op.kind = kind;
    op.write = write;
    op.address = address;
    op.size = size;
    op.wdata = wdata;
    op.sequential = ($urandom_range(0, 3) == 0);
    op.burst = 3'($urandom_range(0, 7));
    op.prot = 4'($urandom_range(0, 15));
    op.waits = 0;
    op.gap = gap;
    op.rdata = '0;
    op.error = 1'b0;
    op.done = 1'b0;
    op.done_hcyc = -1;
    return op;
  endfunction

  // requests are queued as packed words and turned into records by the engine
  typedef struct packed {
    logic [1:0] kind;
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [7:0] waits;
    logic [7:0] gap;
  } request_t;

  request_t requests [$];

  function automatic void queue_op(op_kind_t kind, bit write, bit [11:0] address, bit [31:0] data, int gap, bit [2:0] size, int waits);
    requests.push_back({2'(kind), write, address, size, data, 8'(waits), 8'(gap)});
  endfunction

  function automatic void op_write(bit [11:0] address, bit [31:0] data, int gap = 0, bit [2:0] size = 3'd2);
    queue_op(OP_DUT, 1'b1, address, data, gap, size, 0);
  endfunction

  function automatic void op_read(bit [11:0] address, int gap = 0, bit [2:0] size = 3'd2);
    queue_op(OP_DUT, 1'b0, address, 32'd0, gap, size, 0);
  endfunction

  function automatic void op_idle(bit busy, bit write, bit [11:0] address, bit [31:0] data, int gap = 0);
    queue_op(busy ? OP_BUSY : OP_IDLE, write, address, data, gap, 3'd2, 0);
  endfunction

  function automatic void op_other(int waits, bit write, bit [11:0] address, int gap = 0);
    queue_op(OP_OTHER, write, address, 32'd0, gap, 3'd2, waits);
  endfunction

  function automatic void build_ops();
    request_t r;
    ops.delete();
    for (int i = 0; i < requests.size(); i++) begin
      r = requests[i];
      ops.push_back(new_op(op_kind_t'(r.kind), r.write, r.address, r.wdata, int'(r.gap), r.size));
      ops[i].waits = int'(r.waits);
      if (op_kind_t'(r.kind) != OP_DUT || !r.write) ops[i].wdata = $urandom;
    end
    requests.delete();
  endfunction

  function automatic void clear_queue();
    requests.delete();
  endfunction

  function automatic bit is_mapped(bit [11:0] address);
    if (address <= ADDR_CONFIGURATION) return 1'b1;
    if (address >= 12'h020 && address <= 12'h02C) return 1'b1;
    if (address >= 12'h040 && address <= 12'h07C) return int'(address[3:2]) < lags_file;
    return 1'b0;
  endfunction

  function automatic bit expect_error(bit [11:0] address, bit [2:0] size);
    if (size != 3'd2) return 1'b1;
    if (address[1:0] != 2'b00) return 1'b1;
    return !is_mapped(address);
  endfunction

  function automatic void drive_address(int i);
    if (i < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
      ahb_hburst = 3'($urandom);
      ahb_hprot = 4'($urandom);
      return;
    end
    ahb_haddr = ops[i].address;
    ahb_hwrite = ops[i].write;
    ahb_hsize = ops[i].size;
    ahb_hburst = ops[i].burst;
    ahb_hprot = ops[i].prot;
    case (ops[i].kind)
      OP_DUT: begin
        ahb_hsel = 1'b1;
        ahb_htrans = ops[i].sequential ? 2'b11 : 2'b10;
      end
      OP_IDLE: begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b00;
      end
      OP_BUSY: begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b01;
      end
      default: begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b10;
      end
    endcase
  endfunction

  function automatic void drive_data(int d);
    if (d >= 0 && ops[d].write) ahb_hwdata = ops[d].wdata;
    else ahb_hwdata = $urandom;
  endfunction

  function automatic void check_idle_response(string where);
    if (!(ahb_hreadyout == 1'b1 && ahb_hresp == 1'b0))
      fail($sformatf("hreadyout %b hresp %b %s, expected a ready OKAY", ahb_hreadyout, ahb_hresp, where));
  endfunction

  function automatic string op_text(int d);
    string text;
    text = $sformatf("%s 0x%03h size %0d", ops[d].write ? "write" : "read", ops[d].address, ops[d].size);
    if (ops[d].address[11:2] == ADDR_CONFIGURATION[11:2]) text = {text, " (CONFIGURATION)"};
    return text;
  endfunction

  // judges one cycle of this slave's data phase and returns the bus ready
  function automatic bit dut_phase(int d, int cycles);
    bit error_expected;
    if (probe_mode) begin
      if (ahb_hreadyout || cycles >= 4) begin
        ops[d].error = ahb_hresp;
        ops[d].rdata = ahb_hrdata;
        ops[d].done = 1'b1;
        return 1'b1;
      end
      return 1'b0;
    end
    // a fabric reset ends the transfer, and the master, reset with it, drops it
    if (!ahb_hresetn) begin
      ops[d].done = 1'b1;
      return 1'b1;
    end
    error_expected = expect_error(ops[d].address, ops[d].size);
    if (!error_expected) begin
      if (ahb_hreadyout && !ahb_hresp) begin
        ops[d].rdata = ahb_hrdata;
        ops[d].done = 1'b1;
        ops[d].done_hcyc = hcyc;
        model_complete(d);
        return 1'b1;
      end
      fail($sformatf("%s: hreadyout %b hresp %b in data phase cycle %0d, expected a zero-wait OKAY", op_text(d), ahb_hreadyout, ahb_hresp, cycles));
      if (ahb_hreadyout || cycles >= 3) begin
        ops[d].done = 1'b1;
        return 1'b1;
      end
      return 1'b0;
    end
    if (cycles == 1) begin
      if (!ahb_hreadyout && ahb_hresp) return 1'b0;
      fail($sformatf("%s: hreadyout %b hresp %b in the first ERROR cycle, expected 0 1", op_text(d), ahb_hreadyout, ahb_hresp));
      if (ahb_hreadyout) begin
        ops[d].done = 1'b1;
        return 1'b1;
      end
      return 1'b0;
    end
    if (!(ahb_hreadyout && ahb_hresp))
      fail($sformatf("%s: hreadyout %b hresp %b in the second ERROR cycle, expected 1 1", op_text(d), ahb_hreadyout, ahb_hresp));
    if (ahb_hreadyout || cycles >= 3) begin
      ops[d].error = 1'b1;
      ops[d].done = 1'b1;
      ops[d].done_hcyc = hcyc;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // runs the queued operations as a pipelined AHB-Lite master; inputs change on the falling edge
  task automatic ahb_engine();
    int n;
    int a;
    int d;
    int cycles;
    int other_left;
    int gap_left;
    bit address_is_op;
    bit bus_ready;
    n = ops.size();
    a = 0;
    d = -1;
    cycles = 0;
    other_left = 0;
    gap_left = (n > 0) ? ops[0].gap : 0;
    engine_active = 1'b1;
    @(negedge hclk);
    if (release_hreset_on_drive) begin
      ahb_hresetn = 1'b1;
      release_hreset_on_drive = 1'b0;
    end
    drive_address((a < n && gap_left == 0) ? a : -1);
    drive_data(-1);
    dphase_dut = 1'b0;
    other_ready = 1'b1;
    forever begin
      @(posedge hclk_sample);
      bus_ready = 1'b1;
      address_is_op = (a < n && gap_left == 0);
      if (d >= 0) begin
        cycles++;
        case (ops[d].kind)
          OP_DUT: bus_ready = dut_phase(d, cycles);
          OP_IDLE, OP_BUSY: begin
            if (!probe_mode) check_idle_response("after an IDLE or BUSY transfer");
            bus_ready = ahb_hreadyout;
            if (!bus_ready && cycles >= 3) bus_ready = 1'b1;
          end
          default: begin
            if (!probe_mode) check_idle_response("during another slave's data phase");
            bus_ready = (other_left == 0);
            if (other_left > 0) other_left--;
          end
        endcase
      end else if (!probe_mode) begin
        check_idle_response("with no data phase");
      end
      if (bus_ready) begin
        if (address_is_op) begin
          d = a;
          cycles = 0;
          if (ops[a].kind == OP_OTHER) other_left = ops[a].waits;
          a++;
          gap_left = (a < n) ? ops[a].gap : 0;
        end else begin
          d = -1;
          if (gap_left > 0) gap_left--;
        end
      end
      if (d < 0 && a >= n) break;
      @(negedge hclk);
      drive_address((a < n && gap_left == 0) ? a : -1);
      drive_data(d);
      dphase_dut = (d >= 0 && ops[d].kind != OP_OTHER);
      other_ready = (d >= 0 && ops[d].kind == OP_OTHER) ? (other_left == 0) : 1'b1;
    end
    @(negedge hclk);
    drive_address(-1);
    drive_data(-1);
    dphase_dut = 1'b0;
    other_ready = 1'b1;
    engine_active = 1'b0;
  endtask

  always @(posedge hclk_sample)
    if (checks_on && !engine_active) check_idle_response("on an idle bus");

  // one process runs every batch, so that the engine exists once
  bit bus_request = 1'b0;
  bit bus_done = 1'b0;

  initial begin : bus_server
    forever begin
      wait (bus_request);
      bus_request = 1'b0;
      build_ops();
      ahb_engine();
      bus_done = 1'b1;
    end
  end

  task automatic ahb_run();
    bus_done = 1'b0;
    bus_request = 1'b1;
    wait (bus_done);
    bus_done = 1'b0;
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] data);
    bus_lock();
    op_write(address, data);
    ahb_run();
    bus_unlock();
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] data);
    bus_lock();
    op_read(address);
    ahb_run();
    data = ops[0].rdata;
    bus_unlock();
  endtask

  // register model
  bit [31:0] reg_control = '0;
  bit [31:0] reg_delay = '0;
  bit uncommitted = 1'b1;
  result_set_t shadow;
  int last_match = -1;
  bit seq_zero_ok = 1'b1;
  bit pend_known0 = 1'b1;
  longint commit_hcyc = -1000;
  longint commit_cyc = -1;
  bit commit_in_reset = 1'b0;
  bit cr_known0 = 1'b0;
  longint rst_fall_hcyc = 0;
  longint rst_rise_hcyc = -1000;
  bit sv_known0 = 1'b1;
  bit sv_known1 = 1'b0;
  bit wf_known = 1'b1;
  bit wf_value = 1'b0;
  longint hreset_rel_hcyc = -1000;
  realtime hreset_release_time = 0.0;
  realtime hreset_assert_time = 0.0;
  int commits_total = 0;

  // both resets held together for two hclk cycles or more clear both senders, so no earlier set can arrive
  realtime pair_start = -1.0;
  bit pair_cleared = 1'b0;

  // revision 1.2, a window depth of 256 segments, five antennas and the lags of the vectors
  function automatic bit [31:0] configuration_value();
    return {4'd1, 4'd2, 4'd0, 12'd256, 4'd5, 4'(lags_file)};
  endfunction

  function automatic void set_logged();
    sv_known0 = 1'b0;
    wf_known = 1'b0;
  endfunction

  always @(negedge rst_n) begin
    rst_fall_hcyc = hcyc;
    cr_known0 = 1'b0;
    if (!ahb_hresetn) pair_start = $realtime;
  end

  always @(posedge rst_n) begin
    rst_rise_hcyc = hcyc;
    if (!ahb_hresetn && pair_start >= 0.0 && $realtime - pair_start >= 2.0 * hclk_period - 0.001) pair_cleared = 1'b1;
    pair_start = -1.0;
  end

  always @(negedge ahb_hresetn) begin
    hreset_assert_time = $realtime;
    pair_cleared = 1'b0;
    if (!rst_n) pair_start = $realtime;
    reg_control = '0;
    reg_delay = '0;
    uncommitted = 1'b1;
    shadow = zero_set;
    seq_zero_ok = 1'b1;
    sv_known1 = 1'b0;
    commit_hcyc = -1000;
    commit_in_reset = 1'b0;
  end

  always @(posedge ahb_hresetn) begin
    hreset_rel_hcyc = hcyc;
    hreset_release_time = $realtime;
    sv_known0 = 1'b1;
    for (int i = 0; i < result_log.size(); i++)
      if (result_log[i].time_ns > hreset_assert_time - 2000.0) sv_known0 = 1'b0;
    if (!rst_n && pair_start >= 0.0 && $realtime - pair_start >= 2.0 * hclk_period - 0.001) pair_cleared = 1'b1;
    pair_start = -1.0;
    if (pair_cleared) begin
      sv_known0 = 1'b1;
      for (int i = 0; i < result_log.size(); i++) result_log[i].dropped = 1'b1;
    end
    wf_known = sv_known0;
    wf_value = 1'b0;
  end

  function automatic bit pend_must1(longint h);
    return (h <= commit_hcyc + 2) || (commit_in_reset && !rst_n);
  endfunction

  function automatic bit cr_known1(longint h);
    if (!rst_n) return (h - rst_fall_hcyc) >= 4;
    return (h - rst_rise_hcyc) <= 2 && (rst_rise_hcyc - rst_fall_hcyc) >= 4;
  endfunction

  function automatic void check_status(bit [31:0] value, longint h);
    if (value[31:5] != 0) fail($sformatf("STATUS %h has unused bits set", value));
    if (cr_known1(h) && !value[0]) fail($sformatf("STATUS %h: COMPUTE_RESET is 0 while the compute domain is in reset", value));
    if (cr_known0 && value[0]) fail($sformatf("STATUS %h: COMPUTE_RESET is 1 although the compute domain has run since its reset", value));
    // the bit follows the compute domain about two hclk cycles late
    if (!value[0] && rst_n && h - rst_fall_hcyc >= 4) cr_known0 = 1'b1;
    if (pend_known0 && value[1]) fail($sformatf("STATUS %h: COMMIT_PENDING is 1 with no commit outstanding", value));
    if (pend_must1(h) && !value[1]) fail($sformatf("STATUS %h: COMMIT_PENDING is 0 with a commit outstanding", value));
    if (!value[1] && !pend_must1(h)) pend_known0 = 1'b1;
    if (wf_known && value[2] != wf_value) fail($sformatf("STATUS %h: WINDOW_FULL, expected %b", value, wf_value));
    if (value[3] != uncommitted) fail($sformatf("STATUS %h: UNCOMMITTED, expected %b", value, uncommitted));
    if (sv_known0 && value[4]) fail($sformatf("STATUS %h: SET_VALID is 1 with no set sent since the fabric reset", value));
    if (sv_known1 && !value[4]) fail($sformatf("STATUS %h: SET_VALID is 0 after a set arrived", value));
    if (value[4]) sv_known1 = 1'b1;
    if (h == hreset_rel_hcyc + 1 && value[4:1] != 4'b0100) fail($sformatf("STATUS %h in the first cycle after the fabric reset", value));
  endfunction

  function automatic void check_sequence(bit [31:0] value, longint h);
    int s;
    int index;
    int low;
    s = int'(value[15:0]);
    if (value[31:16] != 0) fail($sformatf("SEQUENCE %h has unused bits set", value));
    if (h == hreset_rel_hcyc + 1 && s != 0) fail($sformatf("SEQUENCE %h in the first cycle after the fabric reset", value));
    if (s == 0) begin
      if (!seq_zero_ok) fail("SEQUENCE reads 0 after a set has arrived");
      shadow = zero_set;
      return;
    end
    // sequence numbers restart with the compute domain, so a set that was dropped, or sent too recently to
    // have passed the two synchronizer stages, is not taken for the one read
    index = -1;
    low = (last_match < 0) ? 0 : last_match;
    for (int i = result_log.size() - 1; i >= low; i--) begin
      if (result_log[i].dropped || result_log[i].time_ns > $realtime - 2.0 * hclk_period) continue;
      if (result_log[i].seq == s) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("SEQUENCE %0d matches no set sent since the last one read (%0d)", s, last_match < 0 ? 0 : result_log[last_match].seq));
      return;
    end
    shadow = result_log[index];
    last_match = index;
    seq_zero_ok = 1'b0;
    sv_known1 = 1'b1;
    if (index == result_log.size() - 1) begin
      wf_known = 1'b1;
      wf_value = result_log[index].window_full;
    end
  endfunction

  function automatic void model_read(bit [11:0] address, bit [31:0] value, longint h);
    bit [31:0] expected;
    int b;
    int j;
    if (address == ADDR_STATUS) begin
      check_status(value, h);
      return;
    end
    if (address == ADDR_SEQUENCE) begin
      check_sequence(value, h);
      return;
    end
    if (address == ADDR_CONFIGURATION) begin
      if (value != configuration_value()) fail($sformatf("CONFIGURATION %h, expected %h", value, configuration_value()));
      return;
    end
    case (address)
      ADDR_CONTROL: expected = reg_control;
      ADDR_DELAY: expected = reg_delay;
      ADDR_COMMIT: expected = '0;
      ADDR_ESTIMATE_01: expected = shadow.estimate[31:0];
      ADDR_ESTIMATE_23: expected = shadow.estimate[63:32];
      default: begin
        if (address >= ADDR_READOUT && address < ADDR_READOUT + 16) begin
          b = int'(address[3:2]);
          expected = shadow.readout[b];
        end else begin
          b = int'(address[5:4]);
          j = int'(address[3:2]);
          expected = {16'd0, shadow.profile[b * 4 + j]};
        end
      end
    endcase
    if (value != expected) begin
      if (address >= ADDR_ESTIMATE_01)
        fail($sformatf("read 0x%03h: %h, expected %h from the set with sequence number %0d", address, value, expected, shadow.seq));
      else
        fail($sformatf("read 0x%03h: %h, expected %h", address, value, expected));
    end
  endfunction

  function automatic void model_write(bit [11:0] address, bit [31:0] value, longint h);
    case (address)
      ADDR_CONTROL: reg_control = value & CONTROL_MASK;
      ADDR_DELAY: reg_delay = value & DELAY_MASK;
      ADDR_COMMIT: begin
        if (value[0]) begin
          uncommitted = 1'b0;
          pend_known0 = 1'b0;
          commit_hcyc = h;
          commit_cyc = cyc;
          commit_in_reset = !rst_n;
          commits_total++;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void model_complete(int d);
    if (ops[d].write) model_write(ops[d].address, ops[d].wdata, hcyc);
    else model_read(ops[d].address, ops[d].rdata, hcyc);
  endfunction

  // result reader
  typedef enum int {READER_LIGHT, READER_FULL, READER_STATUS, READER_SHADOW} reader_mode_t;
  bit reader_run = 1'b0;
  bit reader_busy = 1'b0;
  int shadow_sets_read = 0;
  int shadow_sets_overlapped = 0;
  reader_mode_t reader_mode = READER_LIGHT;

  // test sequences live in a class, because Verilator keeps class methods as functions instead of inlining them at every call
  class Bench;

    // register helpers
    static task automatic read_status(output bit [31:0] value);
      ahb_read(ADDR_STATUS, value);
    endtask

    static task automatic commit_case(input case_t c);
      bus_lock();
      op_write(ADDR_CONTROL, c.control);
      op_write(ADDR_DELAY, c.delay);
      op_write(ADDR_COMMIT, 32'h1);
      op_read(ADDR_STATUS);
      ahb_run();
      bus_unlock();
    endtask

    static task automatic write_settings(input case_t c);
      bus_lock();
      op_write(ADDR_CONTROL, c.control);
      op_write(ADDR_DELAY, c.delay);
      op_read(ADDR_CONTROL);
      ahb_run();
      bus_unlock();
    endtask

    static task automatic commit_only();
      bus_lock();
      op_write(ADDR_COMMIT, 32'h1);
      op_read(ADDR_STATUS);
      ahb_run();
      bus_unlock();
    endtask

    // polls STATUS until no commit is outstanding and the compute domain holds its settings
    static task automatic wait_settled(input real timeout_ns = 6000.0);
      bit [31:0] value;
      realtime deadline;
      deadline = $realtime + timeout_ns;
      forever begin
        read_status(value);
        if (value[1:0] == 2'b00) break;
        if ($realtime > deadline) begin
          fail($sformatf("STATUS %h: settings not taken within %0.0f ns", value, timeout_ns));
          break;
        end
      end
    endtask

    static task automatic configure(input case_t c);
      load_vectors(c);
      commit_case(c);
      wait_settled();
    endtask

    // reads SEQUENCE until the register block shows the set at log index target
    static task automatic wait_arrival(input int target, input realtime deadline, input string what);
      bit [31:0] value;
      while (last_match < target) begin
        ahb_read(ADDR_SEQUENCE, value);
        if (last_match >= target) break;
        if ($realtime > deadline) begin
          fail($sformatf("%s: set %h with sequence number %0d, sent in clk cycle %0d, not shown by SEQUENCE (reads %0d)",
                         what, result_log[target].estimate, result_log[target].seq, result_log[target].cycle, value));
          break;
        end
      end
    endtask

    // result reader

    static task automatic read_result_words(input reader_mode_t mode);
      bus_lock();
      op_read(ADDR_ESTIMATE_01);
      op_read(ADDR_CONFIGURATION);
      op_read(ADDR_ESTIMATE_23);
      if (mode == READER_FULL) begin
        for (int b = 0; b < 4; b++) op_read(ADDR_READOUT + 12'(4 * b));
        for (int b = 0; b < 4; b++)
          for (int j = 0; j < lags_file; j++) op_read(ADDR_PROFILE + 12'(16 * b + 4 * j));
      end
      op_read(ADDR_STATUS);
      ahb_run();
      bus_unlock();
    endtask

    // one set read in a shuffled order with idle cycles between the words
    static task automatic read_shadow_set();
      bit [11:0] words [$];
      bit [11:0] t;
      int r;
      int size_before;
      words.push_back(ADDR_ESTIMATE_01);
      words.push_back(ADDR_ESTIMATE_23);
      words.push_back(ADDR_CONFIGURATION);
      for (int b = 0; b < 4; b++) words.push_back(ADDR_READOUT + 12'(4 * b));
      for (int b = 0; b < 4; b++)
        for (int j = 0; j < lags_file; j++) words.push_back(ADDR_PROFILE + 12'(16 * b + 4 * j));
      for (int i = words.size() - 1; i > 0; i--) begin
        r = $urandom_range(0, i);
        t = words[i];
        words[i] = words[r];
        words[r] = t;
      end
      bus_lock();
      size_before = result_log.size();
      op_read(ADDR_SEQUENCE);
      foreach (words[i]) op_read(words[i], $urandom_range(0, 3));
      ahb_run();
      bus_unlock();
      shadow_sets_read++;
      if (result_log.size() != size_before) shadow_sets_overlapped++;
    endtask

    static task automatic reader_loop(input reader_mode_t mode);
      int checked;
      int target;
      realtime deadline;
      reader_busy = 1'b1;
      checked = result_log.size();
      while (reader_run) begin
        if (mode == READER_SHADOW) begin
          read_shadow_set();
        end else if (result_log.size() > checked) begin
          target = result_log.size() - 1;
          deadline = result_log[target].time_ns + real'(1 << st_k) * clk_period;
          wait_arrival(target, deadline, "result transfer");
          read_result_words(mode);
          checked = target + 1;
        end else begin
          @(posedge hclk);
        end
      end
      reader_busy = 1'b0;
    endtask

    static task automatic reader_start(input reader_mode_t mode);
      reader_mode = mode;
      reader_run = 1'b1;
      wait (reader_busy);
    endtask

    static task automatic reader_stop();
      reader_run = 1'b0;
      wait (!reader_busy);
    endtask

    // resets
    static task automatic compute_reset_assert();
      @(negedge clk);
      rst_n = 1'b0;
      drv_mode = DRIVE_GARBAGE;
    endtask

    // releases rst_n just after a rising hclk edge and makes an access in the first hclk cycle after it
    // Samples stay valid through the 15th clk edge after the release and must all be dropped. The reset
    // synchronizer ends the compute reset on the second edge and the settings receiver then ignores a
    // request for 11 cycles, so no settings can arrive before the 14th edge, and the restart drops the
    // sample of its own cycle.
    static task automatic compute_reset_release();
      bus_lock();
      @(posedge hclk);
      @(negedge clk);
      // after the driver's falling-edge update, so that the count of dropped samples is exact
      #0.1;
      rst_n = 1'b1;
      drv_garbage_left = DROP_EDGES - 1;
      op_read(ADDR_STATUS);
      op_read(ADDR_CONFIGURATION);
      op_write(ADDR_CONTROL, reg_control ^ 32'h0000_0100);
      op_read(ADDR_CONTROL);
      op_read(ADDR_STATUS);
      ahb_run();
      bus_unlock();
      wait (drv_mode == DRIVE_IDLE);
    endtask

    static task automatic compute_reset_pulse(input int hold_hclk);
      compute_reset_assert();
      repeat (hold_hclk) @(posedge hclk);
      compute_reset_release();
    endtask

    static task automatic fabric_reset_assert();
      bus_lock();
      @(negedge hclk);
      ahb_hresetn = 1'b0;
    endtask

    // releases ahb_hresetn together with the first address phase
    static task automatic fabric_reset_release(input int variant);
      bit [31:0] value;
      clear_queue();
      value = $urandom;
      case (variant % 4)
        0: begin
          op_write(ADDR_CONTROL, value);
          op_read(ADDR_CONTROL);
          op_read(ADDR_DELAY);
          op_read(ADDR_CONFIGURATION);
        end
        1: begin
          op_read(ADDR_STATUS);
          op_read(ADDR_CONFIGURATION);
          op_write(ADDR_DELAY, value);
          op_read(ADDR_DELAY);
          op_read(ADDR_SEQUENCE);
        end
        2: begin
          op_read(ADDR_CONTROL);
          op_write(ADDR_CONTROL, value);
          op_write(ADDR_DELAY, ~value);
          op_read(ADDR_CONTROL);
          op_read(ADDR_DELAY);
        end
        default: begin
          op_read(ADDR_CONFIGURATION);
          op_write(ADDR_CONFIGURATION, value);
          op_read(ADDR_CONFIGURATION);
          op_read(ADDR_CONTROL);
          op_read(ADDR_STATUS);
        end
      endcase
      release_hreset_on_drive = 1'b1;
      ahb_run();
      bus_unlock();
    endtask

    static task automatic fabric_reset_pulse(input int hold_hclk, input int variant);
      fabric_reset_assert();
      repeat (hold_hclk) @(negedge hclk);
      fabric_reset_release(variant);
    endtask

    static task automatic both_resets_pulse(input int hold_hclk);
      bus_lock();
      @(negedge hclk);
      ahb_hresetn = 1'b0;
      @(negedge clk);
      rst_n = 1'b0;
      drv_mode = DRIVE_GARBAGE;
      repeat (hold_hclk) @(negedge hclk);
      @(negedge clk);
      #0.1;
      rst_n = 1'b1;
      drv_garbage_left = DROP_EDGES - 1;
      clear_queue();
      op_read(ADDR_STATUS);
      op_read(ADDR_CONFIGURATION);
      release_hreset_on_drive = 1'b1;
      ahb_run();
      bus_unlock();
      wait (drv_mode == DRIVE_IDLE);
    endtask

    // run start
    static task automatic probe_lags();
      probe_mode = 1'b1;
      bus_lock();
      for (int j = 0; j < 4; j++) op_read(ADDR_PROFILE + 12'(4 * j));
      ahb_run();
      lags_dut = 0;
      while (lags_dut < 4 && !ops[lags_dut].error) lags_dut++;
      bus_unlock();
      probe_mode = 1'b0;
      if (lags_dut != lags_file)
        fatal($sformatf("the design has %0d profile lags per baseline, tests/cases was made for LAGS = %0d", lags_dut, lags_file));
    endtask

    // the first pulse sets the reset synchronizers, so that the second gives every reset a falling edge from any start state
    static task automatic prime_resets();
      #1;
      rst_n = 1'b0;
      ahb_hresetn = 1'b0;
      repeat (4) @(posedge clk);
      @(negedge hclk);
      ahb_hresetn = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      repeat (6) @(posedge clk);
    endtask

    static task automatic init_run();
      prime_resets();
      @(negedge hclk);
      ahb_hresetn = 1'b0;
      @(negedge clk);
      rst_n = 1'b0;
      repeat (12) @(posedge clk);
      checks_on = 1'b1;
      bus_lock();
      @(negedge clk);
      rst_n = 1'b1;
      op_read(ADDR_STATUS);
      op_read(ADDR_SEQUENCE);
      op_read(ADDR_CONTROL);
      op_read(ADDR_DELAY);
      op_read(ADDR_ESTIMATE_01);
      op_read(ADDR_CONFIGURATION);
      release_hreset_on_drive = 1'b1;
      ahb_run();
      bus_unlock();
      probe_lags();
      wait_settled();
    endtask

    static function automatic int circular_distance(logic [15:0] a, logic [15:0] b);
      int d;
      d = int'(16'(a - b));
      if (d >= 32768) d = d - 65536;
      return d < 0 ? -d : d;
    endfunction

    // checks the settled sets of the last stream against the true phases
    static task automatic check_phase(input logic [15:0] truth [4], input int tolerance);
      int checked;
      int worst [4];
      checked = 0;
      worst = '{0, 0, 0, 0};
      for (int g = cur.window; g < st_got; g++) begin
        for (int b = 0; b < 4; b++) begin
          logic [15:0] e;
          int distance;
          e = result_log[st_log_base + g].estimate[16 * b +: 16];
          distance = circular_distance(e, truth[b]);
          if (distance > worst[b]) worst[b] = distance;
          if (distance > tolerance)
            fail($sformatf("%s set %0d: antenna %0d estimate %h is more than %0d from the true phase %h", cur.name, g, b + 1, e, tolerance, truth[b]));
        end
        checked++;
      end
      if (checked == 0) fail($sformatf("%s: no settled set to compare with the true phase", cur.name));
      $display("%s: %0d settled sets within %0d of the true phase, worst errors %0.1f %0.1f %0.1f %0.1f degrees",
               cur.name, checked, tolerance, real'(worst[0]) * 360.0 / 65536.0, real'(worst[1]) * 360.0 / 65536.0,
               real'(worst[2]) * 360.0 / 65536.0, real'(worst[3]) * 360.0 / 65536.0);
    endtask

    // settings probe and reset helpers

    // streams zero samples until the first set, then resets the compute domain in the cycle after that set,
    // which drops it before its transfer, and waits until the committed settings have arrived again
    static task automatic probe_settings(output int k, output bit qpsk);
      longint span;
      bit legal;
      k = 0;
      qpsk = 1'b0;
      legal = 1'b0;
      probe_first_cyc = -1;
      probe_set_cyc = -1;
      probe_on = 1'b1;
      @(negedge clk);
      drv_mode = DRIVE_ZERO;
      wait (probe_set_cyc >= 0 || (probe_first_cyc >= 0 && cyc > probe_first_cyc + (1 << 14) + 2 * ESTIMATE_LATENCY));
      compute_reset_assert();
      probe_on = 1'b0;
      if (probe_set_cyc < 0) begin
        fail("settings probe: no set after 2^14 zero samples");
      end else begin
        span = probe_set_cyc - probe_first_cyc - (ESTIMATE_LATENCY - 1);
        for (int j = 7; j <= 14; j++)
          if (span == (longint'(1) << j)) k = j;
        if (probe_estimate == {4{ZERO_ESTIMATE_BPSK}}) begin
          legal = (k != 0);
        end else if (probe_estimate == {4{ZERO_ESTIMATE_QPSK}}) begin
          legal = (k != 0);
          qpsk = 1'b1;
        end
        if (!legal)
          fail($sformatf("settings probe: set %h after %0d zero samples matches no legal setting", probe_estimate, span + ESTIMATE_LATENCY - 1));
      end
      repeat (5) @(posedge hclk);
      compute_reset_release();
      wait_settled();
    endtask

    // streams the same phasor on every antenna until the first set, then restarts as probe_settings does
    // A fine delay of d samples on antenna a then shows as -d/16 turn in the estimate of antenna a.
    static task automatic probe_delay(output logic [63:0] estimate);
      probe_first_cyc = -1;
      probe_set_cyc = -1;
      probe_on = 1'b1;
      @(negedge clk);
      drv_phase = 0;
      drv_mode = DRIVE_PHASOR;
      wait (probe_set_cyc >= 0 || (probe_first_cyc >= 0 && cyc > probe_first_cyc + (1 << 14) + 2 * ESTIMATE_LATENCY));
      compute_reset_assert();
      probe_on = 1'b0;
      estimate = probe_estimate;
      if (probe_set_cyc < 0) fail("delay probe: no set after 2^14 phasor samples");
      repeat (5) @(posedge hclk);
      compute_reset_release();
      wait_settled();
    endtask

    static function automatic bit probe_matches(int k, bit qpsk, case_t c);
      return k == c.k && qpsk == c.control[0];
    endfunction

    static function automatic string probe_text(int k, bit qpsk);
      return $sformatf("%s k = %0d", qpsk ? "QPSK" : "BPSK", k);
    endfunction

    // streams a case on the settings that the compute domain already holds and reads its last set whole
    // The register block is read only once the stream has ended, because sequence numbers restart with
    // the compute domain and a set left from before a reset can carry the number of a new one.
    static task automatic stream_held(input case_t c, input int nseg);
      load_vectors(c);
      start_stream(nseg);
      wait_stream_done();
      read_results();
      if (last_match != result_log.size() - 1)
        fail($sformatf("%s: the register block does not show the stream's last set", c.name));
    endtask

    // reads the result words, so that a set that arrived is compared whole
    static task automatic read_results();
      bus_lock();
      op_read(ADDR_SEQUENCE);
      op_read(ADDR_ESTIMATE_01);
      op_read(ADDR_ESTIMATE_23);
      for (int b = 0; b < 4; b++) op_read(ADDR_READOUT + 12'(4 * b));
      for (int b = 0; b < 4; b++)
        for (int j = 0; j < lags_file; j++) op_read(ADDR_PROFILE + 12'(16 * b + 4 * j));
      op_read(ADDR_STATUS);
      ahb_run();
      bus_unlock();
    endtask

    // tests
    static task automatic stream_case(input string name, input reader_mode_t mode, input int random_from = -1);
      case_t c;
      read_case(name, c);
      configure(c);
      reader_start(mode);
      start_stream(c.sets, random_from);
      wait_stream_done();
      reader_stop();
      $display("%s: %0d sets bit-exact", name, st_got);
    endtask

    static task automatic test_workload();
      case_t c;
      real throughput;
      init_run();
      read_case("workload", c);
      configure(c);
      reader_start(READER_LIGHT);
      drv_extra = 1'b1;
      start_stream(c.sets);
      wait_stream_done();
      reader_stop();
      if (st_last_cyc <= st_first_cyc) fail("workload: too few sets for a throughput figure");
      throughput = real'(st_last_accepted - st_first_accepted) / real'(st_last_cyc - st_first_cyc) * 1000.0 / clk_period;
      $display("workload: %0d sets bit-exact, %0d samples over %0d cycles between the first and the last set",
               st_got, st_last_accepted - st_first_accepted, st_last_cyc - st_first_cyc);
      $display("FIGURE throughput_msps %0.3f", throughput);
      $display("FIGURE estimate_latency_pct %0.2f", worst_latency_pct);
    endtask

    static task automatic test_phase();
      logic [15:0] truth [4];
      init_run();
      stream_case("bpsk_180", READER_LIGHT);
      truth = '{16'h8000, 16'h8000, 16'h8000, 16'h8000};
      check_phase(truth, 16'h0200);
      stream_case("bpsk_ref40", READER_LIGHT);
      stream_case("bpsk_ref90", READER_LIGHT);
      truth = '{16'h8000, 16'h0000, 16'h0000, 16'h0000};
      check_phase(truth, 16'h0200);
      stream_case("qpsk_90", READER_LIGHT);
      truth = '{16'h4000, 16'h4000, 16'h4000, 16'h4000};
      check_phase(truth, 16'h0200);
      stream_case("branch_choice", READER_LIGHT);
    endtask

    static task automatic test_range();
      init_run();
      stream_case("fullscale", READER_FULL);
      stream_case("k14_small", READER_FULL);
      stream_case("k10_short", READER_FULL);
      stream_case("k11_short", READER_LIGHT);
      stream_case("k12_short", READER_LIGHT);
      stream_case("k13_short", READER_FULL);
    endtask

    static task automatic test_gaps();
      case_t c;
      init_run();
      read_case("workload", c);
      configure(c);
      reader_start(READER_LIGHT);
      drv_gap_after[0] = 1'b1;
      drv_gap_after[5] = 1'b1;
      start_stream(12, 1);
      wait_stream_done();
      reader_stop();
      $display("workload with gaps: %0d sets bit-exact", st_got);
      read_case("random_2", c);
      configure(c);
      reader_start(READER_FULL);
      drv_gap_after[0] = 1'b1;
      drv_gap_after[2] = 1'b1;
      start_stream(c.sets, 0);
      wait_stream_done();
      reader_stop();
      $display("random_2 with gaps: %0d sets bit-exact", st_got);
      read_case("random_1", c);
      configure(c);
      drv_gap_after[1] = 1'b1;
      start_stream(c.sets, 1);
      wait_stream_done();
      $display("random_1 with gaps: %0d sets bit-exact", st_got);

      // each set arrives before the next segment starts
      read_case("branch_choice", c);
      configure(c);
      for (int g = 0; g < c.sets; g++) drv_gap_after[g] = 1'b1;
      start_stream(c.sets);
      wait_stream_done();
      $display("branch_choice with a gap after every segment: %0d sets bit-exact", st_got);
      $display("worst latency %0d cycles, %0.2f%% of 2^k", worst_latency, worst_latency_pct);
    endtask

    static task automatic test_window();
      bit [31:0] value;
      init_run();
      read_status(value);
      stream_case("window1", READER_STATUS);
      stream_case("window256", READER_STATUS);
      read_status(value);
    endtask

    static task automatic test_results();
      init_run();
      stream_case("delays", READER_FULL);
      stream_case("random_0", READER_FULL);
      stream_case("random_1", READER_FULL);
      stream_case("random_2", READER_FULL);
      stream_case("random_3", READER_FULL);
    endtask

    static task automatic test_commits();
      case_t a;
      case_t b;
      case_t nxt;
      case_t other;
      case_t rt;
      int nseg;
      int it;
      longint target;
      longint offset;
      longint offset_min;
      longint offset_max;
      init_run();
      read_case("short_a", a);
      read_case("short_b", b);
      read_case("random_3", other);
      configure(a);

      // commit swept over the segment-end sequence and the estimator
      offset_min = 1000000;
      offset_max = -1;
      it = 0;
      for (int o = 0; o <= 130; o += 3) begin
        nxt = (cur.name == a.name) ? b : a;
        nseg = (it % 4 == 3) ? cur.sets : 1;
        start_stream(nseg);
        write_settings(nxt);
        // the write takes 4 to 7 cycles from its start, so it starts early and completes o to o + 3 cycles after the segment end
        wait (st_start_cyc >= 0 || st_aborted);
        target = st_start_cyc + longint'(nseg << cur.k) - 1 + o - 4;
        wait (cyc >= target);
        commit_only();
        wait (st_seg_end[nseg - 1] >= 0 || st_aborted);
        offset = commit_cyc - st_seg_end[nseg - 1];
        if (offset < 0) fail($sformatf("commit sweep: COMMIT completed %0d cycles before the segment end", -offset));
        if (offset < offset_min) offset_min = offset;
        if (offset > offset_max) offset_max = offset;
        wait_stream_done(1'b0);
        wait_settled();
        load_vectors(nxt);
        it++;
      end
      $display("commit sweep: %0d streams, commits completed %0d to %0d cycles after the segment end", it, offset_min, offset_max);
      start_stream(cur.sets);
      wait_stream_done();

      // commits while another is in flight
      nxt = (cur.name == a.name) ? b : a;
      commit_case(cur);
      wait_settled();
      start_stream(cur.sets);
      wait (st_seg_end[cur.sets - 1] >= 0 || st_aborted);
      bus_lock();
      op_write(ADDR_CONTROL, other.control);
      op_write(ADDR_DELAY, other.delay);
      op_write(ADDR_COMMIT, 32'h1);
      op_read(ADDR_STATUS);
      op_write(ADDR_CONTROL, other.control ^ 32'h0000_0300);
      op_write(ADDR_COMMIT, 32'h1);
      op_read(ADDR_STATUS);
      op_write(ADDR_CONTROL, nxt.control);
      op_write(ADDR_DELAY, nxt.delay);
      op_write(ADDR_COMMIT, 32'h1);
      op_read(ADDR_STATUS);
      op_write(ADDR_CONTROL, other.control);
      op_write(ADDR_DELAY, other.delay);
      op_read(ADDR_CONTROL);
      op_read(ADDR_DELAY);
      op_read(ADDR_STATUS);
      ahb_run();
      bus_unlock();
      wait_stream_done(1'b0);
      wait_settled();
      load_vectors(nxt);
      start_stream(cur.sets);
      wait_stream_done();
      $display("held commits: %s bit-exact with the values of the last commit's own write", cur.name);

      // the same from an idle compute domain
      nxt = (cur.name == a.name) ? b : a;
      bus_lock();
      op_write(ADDR_CONTROL, other.control);
      op_write(ADDR_DELAY, other.delay);
      op_write(ADDR_COMMIT, 32'h1);
      op_write(ADDR_CONTROL, nxt.control);
      op_write(ADDR_DELAY, nxt.delay);
      op_write(ADDR_COMMIT, 32'h1);
      op_write(ADDR_CONTROL, other.control ^ 32'h0000_0001);
      op_read(ADDR_STATUS);
      op_read(ADDR_CONTROL);
      ahb_run();
      bus_unlock();
      wait_settled();
      load_vectors(nxt);
      start_stream(cur.sets);
      wait_stream_done();

      // commit while the compute domain is in reset
      nxt = (cur.name == a.name) ? b : a;
      compute_reset_assert();
      repeat (5) @(posedge hclk);
      bus_lock();
      op_write(ADDR_CONTROL, nxt.control);
      op_write(ADDR_DELAY, nxt.delay);
      op_write(ADDR_COMMIT, 32'h1);
      op_read(ADDR_STATUS);
      op_read(ADDR_CONFIGURATION);
      op_write(ADDR_CONTROL, other.control);
      op_read(ADDR_STATUS, 8);
      ahb_run();
      bus_unlock();
      repeat (6) @(posedge hclk);
      compute_reset_release();
      wait_settled();
      load_vectors(nxt);
      start_stream(cur.sets);
      wait_stream_done();
      $display("commit during compute reset: %s bit-exact", cur.name);

      // commits applied in mid-traffic
      // The commit is written as the last segment ends, so it waits for the estimator. The samples after
      // that segment stay valid until the cycle after the set and must all be dropped by the restart,
      // and the stream starts again from its first sample after a gap of 12 cycles.
      read_case("restart_traffic", rt);
      configure(rt);
      for (int r = 0; r < 3; r++) begin
        drv_tail = 1'b1;
        start_stream(cur.sets);
        wait (st_seg_end[cur.sets - 1] >= 0 || st_aborted);
        commit_only();
        wait (st_got >= st_sets || st_aborted);
        drv_mode = DRIVE_IDLE;
        drv_tail = 1'b0;
        wait_stream_done(1'b0);
        repeat (12) @(negedge clk);
      end
      start_stream(cur.sets);
      wait_stream_done();
      $display("commits in mid-traffic: %s bit-exact after every restart", cur.name);
      pattern_restarts();
    endtask

    // a stream of generated samples from its first one, logging every set and its latency
    static task automatic pattern_stream(input int nseg, input bit tail);
      pattern_index = 0;
      pattern_length = nseg << 7;
      pattern_first_cyc = -1;
      pattern_sets.delete();
      pattern_latency.delete();
      pattern_on = 1'b1;
      drv_tail = tail;
      @(negedge clk);
      drv_mode = DRIVE_PATTERN;
    endtask

    static task automatic pattern_wait(input int count);
      longint deadline;
      deadline = cyc + longint'(count + 2) * 128 + 400;
      wait (pattern_sets.size() >= count || cyc > deadline);
      if (pattern_sets.size() < count) fail($sformatf("pattern stream: %0d of %0d sets seen", pattern_sets.size(), count));
    endtask

    // the pattern stream after a restart in mid-traffic against the same stream after a restart from idle
    // A commit restarts the averages, the segment count, the window and the estimate in force, so the sets and
    // their latencies must be equal. The commit is written as the first stream ends, so it waits for the
    // estimator, and samples stay valid until the cycle after the last set.
    static task automatic pattern_restarts();
      logic [63:0] idle_sets [$];
      longint idle_latency [$];
      int errors_before;
      errors_before = errors;
      bus_lock();
      op_write(ADDR_CONTROL, 32'h0000_0000);
      op_write(ADDR_DELAY, 32'h0000_0000);
      op_write(ADDR_COMMIT, 32'h1);
      op_read(ADDR_STATUS);
      ahb_run();
      bus_unlock();
      wait_settled();
      pattern_stream(3, 1'b1);
      wait (drv_mode != DRIVE_PATTERN);
      commit_only();
      pattern_wait(3);
      drv_mode = DRIVE_IDLE;
      drv_tail = 1'b0;
      idle_sets = pattern_sets;
      idle_latency = pattern_latency;
      repeat (12) @(negedge clk);
      pattern_stream(3, 1'b0);
      pattern_wait(3);
      pattern_on = 1'b0;
      for (int g = 0; g < 3 && g < pattern_sets.size() && g < idle_sets.size(); g++) begin
        if (pattern_sets[g] != idle_sets[g] || pattern_latency[g] != idle_latency[g])
          fail($sformatf("pattern stream after a restart in mid-traffic: set %0d %h in cycle %0d of the stream, after a restart from idle %h in cycle %0d",
                         g, pattern_sets[g], pattern_latency[g], idle_sets[g], idle_latency[g]));
        pattern_truth(pattern_sets[g], g, "after a restart in mid-traffic");
        pattern_truth(idle_sets[g], g, "after a restart from idle");
      end
      if (errors == errors_before)
        $display("pattern stream: 3 sets equal after a restart from idle and in mid-traffic, the last %h", pattern_sets[2]);
    endtask

    // antenna 1 is j times the reference, antenna 4 its negative, and antennas 2 and 3 carry nothing
    static function automatic void pattern_truth(logic [63:0] estimate, int g, string where);
      if (circular_distance(estimate[15:0], 16'h4000) > 16'h0200 || estimate[31:16] != ZERO_ESTIMATE_BPSK ||
          estimate[47:32] != ZERO_ESTIMATE_BPSK || circular_distance(estimate[63:48], 16'h8000) > 16'h0200)
        fail($sformatf("pattern stream %s: set %0d %h, expected 8000, %h, %h and 4000 within 0200 for antennas 4 to 1",
                       where, g, estimate, ZERO_ESTIMATE_BPSK, ZERO_ESTIMATE_BPSK));
    endfunction

    static task automatic test_resets();
      case_t a;
      case_t b;
      case_t w1;
      case_t nxt;
      int target;
      bit [31:0] value;
      committed_through_resets();
      read_case("short_a", a);
      read_case("short_b", b);
      read_case("window1", w1);

      // rst_n while a result transfer is in flight
      configure(a);
      for (int d = 0; d < 12; d++) begin
        start_stream(2);
        wait (st_got >= 1 || st_aborted);
        target = result_log.size() - 1;
        repeat (d) @(negedge clk);
        compute_reset_pulse(5 + d % 3);
        // a reset in the cycle right after the set drops it before its transfer starts
        if (d > 0)
          wait_arrival(target, $realtime + 3000.0, $sformatf("rst_n %0d cycles after a set", d));
        wait_settled();
        wait_stream_done(1'b0);
      end
      $display("rst_n during result transfers: in-flight sets arrived, every restart bit-exact");

      // rst_n while a settings transfer is in flight
      for (int d = 0; d < 11; d++) begin
        nxt = (cur.name == a.name) ? b : a;
        bus_lock();
        op_write(ADDR_CONTROL, nxt.control);
        op_write(ADDR_DELAY, nxt.delay);
        op_write(ADDR_COMMIT, 32'h1);
        ahb_run();
        bus_unlock();
        repeat (2 * d) @(negedge clk);
        compute_reset_pulse(5 + d % 2);
        wait_settled();
        load_vectors(nxt);
        start_stream(1);
        wait_stream_done(1'b0);
      end
      $display("rst_n during settings transfers: every restart bit-exact with the last commit");
      commit_acknowledge_resets(a, b);

      // rst_n in mid-segment
      for (int i = 0; i < 3; i++) begin
        start_stream(cur.sets);
        wait (drv_i >= 40 + 83 * i || st_aborted);
        compute_reset_pulse(6);
        wait_settled();
        wait_stream_done(1'b0);
      end
      start_stream(1);
      wait_stream_done();
      short_compute_resets();

      // ahb_hresetn alone in mid-traffic, after an odd and an even commit count
      for (int parity = 0; parity < 2; parity++) begin
        configure(cur);
        if (commits_total % 2 == parity) begin
          commit_case(cur);
          wait_settled();
        end
        start_stream(cur.sets);
        wait (drv_i >= 60 || st_aborted);
        fabric_reset_pulse(4, 0);
        wait (st_got >= 1 || st_aborted);
        repeat (2 + 3 * parity) @(negedge clk);
        fabric_reset_pulse(3, 1);
        wait (st_got >= 2 || st_aborted);
        repeat (40) @(negedge clk);
        fabric_reset_pulse(5, 2);
        repeat (20) @(negedge clk);
        fabric_reset_pulse(2 + parity, 3);
        wait_stream_done();
        $display("ahb_hresetn after %0d commits: %s bit-exact through four fabric resets", commits_total, cur.name);
      end

      // a compute reset after a fabric reset takes the last commit, not the register defaults
      nxt = (cur.name == a.name) ? b : a;
      configure(nxt);
      fabric_reset_pulse(4, 0);
      repeat (10) @(posedge hclk);
      compute_reset_pulse(6);
      wait_settled();
      start_stream(cur.sets);
      wait_stream_done(1'b0);
      $display("rst_n after ahb_hresetn: %s bit-exact with the last commit", cur.name);

      // ahb_hresetn while a commit is in flight
      for (int d = 1; d <= 6; d++) begin
        nxt = (cur.name == a.name) ? b : a;
        bus_lock();
        op_write(ADDR_CONTROL, nxt.control);
        op_write(ADDR_DELAY, nxt.delay);
        op_write(ADDR_COMMIT, 32'h1);
        ahb_run();
        bus_unlock();
        repeat (d - 1) @(negedge hclk);
        fabric_reset_pulse(3, (d % 2 == 1) ? 0 : 2);
        repeat (60) @(posedge hclk);
        read_status(value);
        load_vectors(nxt);
        start_stream(1);
        wait_stream_done(1'b0);
      end
      $display("ahb_hresetn during commits: the transfer completed every time");

      // both resets in mid-traffic return to the defaults
      start_stream(cur.sets);
      wait (drv_i >= 100 || st_aborted);
      both_resets_pulse(4);
      wait_settled();
      bus_lock();
      op_read(ADDR_CONTROL);
      op_read(ADDR_DELAY);
      op_read(ADDR_SEQUENCE);
      op_read(ADDR_ESTIMATE_01);
      op_read(ADDR_STATUS);
      ahb_run();
      bus_unlock();
      load_vectors(w1);
      start_stream(3);
      wait_stream_done();
      $display("both resets: defaults restored, window1 bit-exact");
      pair_result_sweep(w1);
    endtask

    // both resets from the cycle of a set until past its transfer, with ahb_hresetn falling one clk cycle or about
    // four hclk cycles ahead of rst_n, so that the result request is high when the overlap begins in some cases
    // The overlap of three hclk cycles clears the result sender, so the set must not arrive. STATUS and SEQUENCE
    // are read on until well after COMPUTE_RESET clears, when the results receiver is released, and must show
    // no set until the compute domain sends its first one.
    static task automatic pair_result_sweep(input case_t w1);
      int cases;
      int logged;
      int shown;
      string order;
      cases = 0;
      configure(w1);
      for (int lead = 0; lead < 2; lead++) begin
        for (int d = 0; d <= 18; d += 2) begin
          order = (lead == 0) ? "one clk cycle" : "four hclk cycles";
          start_stream(2);
          wait (st_got >= 1 || st_aborted);
          repeat (d) @(negedge clk);
          bus_lock();
          ahb_hresetn = 1'b0;
          repeat (4 * lead) @(negedge hclk);
          @(negedge clk);
          rst_n = 1'b0;
          drv_mode = DRIVE_GARBAGE;
          repeat (3) @(negedge hclk);
          @(negedge clk);
          #0.1;
          rst_n = 1'b1;
          drv_garbage_left = DROP_EDGES - 1;
          clear_queue();
          op_read(ADDR_STATUS);
          op_read(ADDR_SEQUENCE);
          release_hreset_on_drive = 1'b1;
          ahb_run();
          bus_unlock();
          wait (drv_mode == DRIVE_IDLE);
          wait_stream_done(1'b0);
          wait_settled();
          logged = result_log.size();
          probe_mode = 1'b1;
          bus_lock();
          for (int i = 0; i < 8; i++) begin
            op_read(ADDR_STATUS, 1);
            op_read(ADDR_SEQUENCE);
          end
          ahb_run();
          shown = 0;
          for (int i = 0; i < 16; i += 2)
            if (shown == 0 && (ops[i].rdata[4] || ops[i + 1].rdata != 0)) shown = i / 2 + 1;
          if (shown > 0)
            fail($sformatf("both resets %0d clk cycles after a set, ahb_hresetn %0s ahead of rst_n: STATUS %h and SEQUENCE %h in read %0d after COMPUTE_RESET cleared, with no set sent since the resets",
                           d, order, ops[2 * shown - 2].rdata, ops[2 * shown - 1].rdata, shown));
          if (result_log.size() != logged) fail("both resets after a set: fe_estimate_valid rose with no samples streamed");
          bus_unlock();
          probe_mode = 1'b0;
          cases++;
        end
      end
      stream_held(w1, 2);
      $display("both resets 0 to 18 clk cycles after a set, ahb_hresetn one clk cycle or four hclk cycles ahead: no set shown in %0d cases, and the next stream's sets arrived",
               cases);
    endtask

    // rst_n either side of the hclk edge that samples the settings acknowledge, with STATUS read on every edge
    // The COMMIT address phase is placed on an hclk edge A such that A + 6, where the request rises, leads a clk
    // edge by 0.5 ns or more. The acknowledge then rises on the third clk edge after A + 6, at least 2 ns before
    // A + 7 samples it. rst_n falls halfway between the two, or 1 ns before A + 8 with no clk edge in the 1.5 ns
    // before A + 8, so that an hclk edge always lies between the fall and the next clk edge.
    static task automatic commit_acknowledge_resets(input case_t a, input case_t b);
      case_t nxt;
      realtime start;
      realtime request_edge;
      realtime take_edge;
      realtime commit_edge;
      realtime fall;
      int tries;
      int first_zero;
      int expected_zero;
      for (int late = 0; late < 2; late++) begin
        nxt = (cur.name == a.name) ? b : a;
        write_settings(nxt);
        bus_lock();
        tries = 0;
        forever begin
          @(posedge hclk);
          start = $realtime;
          request_edge = start + 7.0 * hclk_period;
          take_edge = next_clk_rise(request_edge) + 2.0 * clk_period;
          if (take_edge - 2.0 * clk_period - request_edge >= 0.5 && request_edge + hclk_period - take_edge >= 2.0 &&
              (late == 0 || next_clk_rise(request_edge + 2.0 * hclk_period - 1.5) > request_edge + 2.0 * hclk_period + 0.5))
            break;
          tries++;
          if (tries > 50) fatal("no hclk edge found with the clk phase that the acknowledge reset case needs");
        end
        if (late == 0) fall = take_edge + (request_edge + hclk_period - take_edge) / 2.0;
        else fall = request_edge + 2.0 * hclk_period - 1.0;
        op_write(ADDR_COMMIT, 32'h1);
        for (int i = 1; i <= 12; i++) op_read(ADDR_STATUS);
        fork
          ahb_run();
          begin
            wait (ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == ADDR_COMMIT);
            @(posedge hclk);
            commit_edge = $realtime;
            if (commit_edge - start < hclk_period - 0.001 || commit_edge - start > hclk_period + 0.001)
              fatal($sformatf("the COMMIT address phase was taken %0.2f ns after the chosen edge", commit_edge - start));
            wait_until(fall);
            rst_n = 1'b0;
            drv_mode = DRIVE_GARBAGE;
          end
        join
        bus_unlock();

        // the read with address phase on A + i is ops[i]
        expected_zero = (late == 0) ? 13 : 9;
        first_zero = 13;
        for (int i = 12; i >= 1; i--)
          if (!ops[i].rdata[1]) first_zero = i;
        for (int i = 1; i <= 12; i++)
          if (ops[i].rdata[1] != (i < expected_zero))
            fail($sformatf("rst_n %0.2f ns after the settings acknowledge rose: STATUS %h with address phase on A + %0d, expected COMMIT_PENDING %0d",
                           fall - take_edge, ops[i].rdata, i, i < expected_zero));
        if (late == 0)
          $display("rst_n %0.2f ns after the settings acknowledge rose and before hclk sampled it: COMMIT_PENDING held through the reset", fall - take_edge);
        else
          $display("rst_n %0.2f ns after the settings acknowledge rose and 1 ns before A + 8: COMMIT_PENDING first 0 with address phase on A + %0d", fall - take_edge, first_zero);
        repeat (2) @(posedge hclk);
        compute_reset_release();
        wait_settled();
        load_vectors(nxt);
        start_stream(1);
        wait_stream_done(1'b0);
      end
    endtask

    // committed settings through each reset alone, and the defaults after both resets and after power-on
    static task automatic committed_through_resets();
      case_t a;
      case_t d;
      read_case("short_b", a);
      read_case("window1", d);
      init_run();
      stream_held(d, 2);
      configure(a);
      stream_held(a, a.sets);
      fabric_reset_pulse(4, 0);
      repeat (10) @(posedge hclk);
      compute_reset_pulse(6);
      wait_settled();
      stream_held(a, a.sets);
      both_resets_pulse(4);
      wait_settled();
      stream_held(d, 2);
      $display("committed settings: %s after power-on and after both resets, %s after ahb_hresetn and then rst_n, all bit-exact",
               d.name, a.name);
    endtask

    // rst_n pulses shorter than a clk period in mid-segment, each followed by an access
    // The pulse edges stay 0.3 ns or more from every clk edge, so that the count of clk edges whose samples
    // must be dropped is exact.
    static task automatic short_compute_resets();
      real starts [4] = '{0.3, 2.0, 4.0, 3.0};
      real widths [4] = '{2.0, 3.0, 2.5, 6.5};
      for (int i = 0; i < 4; i++) begin
        start_stream(cur.sets);
        wait (drv_i >= 30 + 50 * i || st_aborted);
        bus_lock();
        @(negedge clk);
        #(starts[i]);
        rst_n = 1'b0;
        drv_mode = DRIVE_GARBAGE;
        #(widths[i]);
        rst_n = 1'b1;
        drv_garbage_left = clk ? DROP_EDGES : DROP_EDGES - 1;
        op_read(ADDR_STATUS);
        op_read(ADDR_SEQUENCE);
        op_read(ADDR_CONFIGURATION);
        op_read(ADDR_STATUS);
        ahb_run();
        bus_unlock();
        wait (drv_mode == DRIVE_IDLE);
        wait_settled();
        wait_stream_done(1'b0);
      end
      start_stream(cur.sets);
      wait_stream_done();
      $display("rst_n pulses of 2 to 6.5 ns in mid-segment: no set sent, %s bit-exact after each", cur.name);
    endtask

    // ahb_hresetn swept across a COMMIT from short_a to short_b, from the address phase to past the edge that
    // loads the held settings bus
    // The commit is dropped when the reset falls before the hclk edge after its data phase and is taken whole
    // otherwise. The settings in force are probed, and a compute reset alone then streams the committed ones.
    static task automatic commit_reset_sweep();
      case_t a;
      case_t b;
      int k;
      bit qpsk;
      real offset;
      realtime boundary;
      realtime fall;
      int taken;
      int dropped;
      bit expect_old;
      bit expect_new;
      read_case("short_a", a);
      read_case("short_b", b);
      taken = 0;
      dropped = 0;
      for (int i = 0; i < 30; i++) begin
        offset = (i < 18) ? -30.0 + 2.5 * real'(i) : 15.0 + 5.0 * real'(i - 18);
        configure(a);
        write_settings(b);
        bus_lock();
        op_write(ADDR_COMMIT, 32'h1);
        fork
          ahb_run();
          begin
            wait (ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == ADDR_COMMIT);
            @(posedge hclk);
            boundary = $realtime + 2.0 * hclk_period;
            wait_until(boundary + offset);
            ahb_hresetn = 1'b0;
            fall = $realtime;
          end
        join
        repeat (3) @(negedge hclk);
        fabric_reset_release(i);
        repeat (30) @(posedge hclk);
        probe_settings(k, qpsk);
        expect_old = (fall < boundary - 0.001);
        expect_new = (fall > boundary + 0.001);
        if (probe_matches(k, qpsk, a)) begin
          dropped++;
          if (expect_new) fail($sformatf("ahb_hresetn %0.2f ns after the edge after the COMMIT data phase dropped the commit", fall - boundary));
          stream_held(a, a.sets);
        end else if (probe_matches(k, qpsk, b)) begin
          taken++;
          if (expect_old) fail($sformatf("ahb_hresetn %0.2f ns before the edge after the COMMIT data phase let the commit through", boundary - fall));
          stream_held(b, b.sets);
        end else begin
          fail($sformatf("ahb_hresetn %0.2f ns from the edge after the COMMIT data phase: %s in force, neither %s nor %s",
                         fall - boundary, probe_text(k, qpsk), a.name, b.name));
        end
      end
      $display("ahb_hresetn across a COMMIT at 30 offsets: %0d dropped, %0d taken, each as the specification places it, every set whole and bit-exact",
               dropped, taken);
      if (dropped == 0 || taken == 0) fail("ahb_hresetn across a COMMIT: the sweep did not reach both outcomes");
    endtask

    // rst_n swept across the clk edge that loads the second set of short_a into the result sender
    // The set is lost when rst_n falls before the clk edge after the end of its fe_estimate_valid cycle, and
    // arrives whole when it falls later. Falls on either edge may go either way.
    static task automatic result_reset_sweep();
      case_t a;
      real offsets [19] = '{-3.0, -1.0, -0.5, -0.2, 0.0, 0.3, 1.0, 2.0, 3.0, 3.57, 4.5, 5.5, 6.5, 6.9, 7.14, 7.4, 8.0, 9.5, 11.0};
      realtime load_edge;
      realtime fall;
      int base;
      int arrived;
      int lost;
      read_case("short_a", a);
      configure(a);
      load_vectors(a);
      arrived = 0;
      lost = 0;
      foreach (offsets[i]) begin
        start_stream(2);
        base = st_log_base;
        wait (st_seg_end[1] >= 0 || st_aborted);
        wait (cyc == st_seg_end[1] + ESTIMATE_LATENCY || st_aborted);
        load_edge = $realtime + clk_period;
        wait_until(load_edge + offsets[i] * clk_period / 7.14);
        fall = $realtime;
        rst_n = 1'b0;
        drv_mode = DRIVE_GARBAGE;
        repeat (5) @(posedge hclk);
        compute_reset_release();
        wait_settled();
        read_results();
        if (last_match == base + 1) arrived++;
        else if (last_match == base) lost++;
        else fail($sformatf("rst_n %0.2f ns from the set's load edge: SEQUENCE shows neither of the stream's sets", fall - load_edge));
        if (fall > load_edge + 0.001 && fall < load_edge + clk_period - 0.001 && last_match != base)
          fail($sformatf("rst_n %0.2f ns after the set's load edge: the set arrived", fall - load_edge));
        if (fall < load_edge - 0.001 && last_match != base)
          fail($sformatf("rst_n %0.2f ns before the set's load edge: a set arrived", load_edge - fall));
        if (fall > load_edge + clk_period + 0.001 && last_match != base + 1)
          fail($sformatf("rst_n %0.2f ns after the set's load edge: the set was lost", fall - load_edge));
        wait_stream_done(1'b0);
      end
      $display("rst_n across the result load edge at %0d offsets: %0d sets lost, %0d arrived whole, each as the specification places it",
               $size(offsets), lost, arrived);
    endtask

    // one reset released as the other is asserted, at offsets either side
    // Scenario 0 releases rst_n as ahb_hresetn falls, with a result set in flight; scenario 1 releases
    // ahb_hresetn, on an hclk edge as the bus requires, as rst_n falls. The compute domain must then hold the
    // whole committed set (short_b) or the whole defaults (window1), and an overlap of two hclk periods or
    // more must give the defaults. The results read after the resets must be a whole set or none.
    static task automatic reset_gate_sweep();
      case_t a;
      case_t d;
      real deltas [2][16] = '{'{-60.0, -25.0, -15.0, -10.0, -5.0, -2.0, -1.0, -0.5, 0.0, 0.5, 1.0, 2.0, 5.0, 10.0, 25.0, 45.0},
                               '{-45.0, -25.0, -10.0, -5.0, -2.0, -1.0, -0.5, 0.0, 0.5, 1.0, 2.0, 5.0, 10.0, 25.0, 40.0, 60.0}};
      int k1;
      int k2;
      bit qpsk1;
      bit qpsk2;
      realtime start;
      realtime release_time;
      realtime assert_time;
      real overlap;
      int kept;
      int defaults;
      int changed;
      string outcome;
      read_case("short_b", a);
      read_case("window1", d);
      for (int scenario = 0; scenario < 2; scenario++) begin
        kept = 0;
        defaults = 0;
        changed = 0;
        outcome = "";
        for (int i = 0; i < 16; i++) begin
          configure(a);
          load_vectors(a);
          start_stream(a.sets);
          if (scenario == 0) begin
            wait (st_got >= 1 || st_aborted);
            @(negedge clk);
            compute_reset_assert();
            repeat (6) @(posedge hclk);
            bus_lock();
            @(negedge clk);
            start = $realtime;
            release_time = start + 0.1 + 10.0 * clk_period;
            assert_time = release_time - deltas[0][i];
            fork
              begin
                wait_until(release_time);
                rst_n = 1'b1;
                drv_garbage_left = DROP_EDGES - 1;
              end
              begin
                wait_until(assert_time);
                ahb_hresetn = 1'b0;
              end
            join
            overlap = release_time - assert_time;
            repeat (4) @(negedge hclk);
            fabric_reset_release(i);
          end else begin
            wait (drv_i >= 100 || st_aborted);
            fabric_reset_assert();
            repeat (4) @(negedge hclk);
            @(negedge hclk);
            start = $realtime;
            release_time = start + 4.0 * hclk_period;
            assert_time = release_time + deltas[1][i];
            clear_queue();
            op_read(ADDR_STATUS);
            op_write(ADDR_CONTROL, 32'h0000_0100);
            op_read(ADDR_CONTROL);
            fork
              begin
                wait_until(start + 3.5 * hclk_period + 1.0);
                release_hreset_on_drive = 1'b1;
                ahb_run();
              end
              begin
                wait_until(assert_time);
                rst_n = 1'b0;
                drv_mode = DRIVE_GARBAGE;
              end
            join
            bus_unlock();
            overlap = release_time - assert_time;
            repeat (6) @(posedge hclk);
            compute_reset_release();
          end
          wait (drv_mode == DRIVE_IDLE);
          wait_settled();
          repeat (20) @(posedge hclk);
          read_results();
          probe_settings(k1, qpsk1);
          probe_settings(k2, qpsk2);
          if (!(probe_matches(k1, qpsk1, a) || probe_matches(k1, qpsk1, d)) || !(probe_matches(k2, qpsk2, a) || probe_matches(k2, qpsk2, d)))
            fail($sformatf("reset gate scenario %0d, overlap %0.2f ns: %s and then %s in force, neither %s nor the defaults",
                           scenario, overlap, probe_text(k1, qpsk1), probe_text(k2, qpsk2), a.name));
          if (overlap >= 2.0 * hclk_period && !(probe_matches(k1, qpsk1, d) && probe_matches(k2, qpsk2, d)))
            fail($sformatf("reset gate scenario %0d: an overlap of %0.2f ns left %s in force", scenario, overlap, probe_text(k1, qpsk1)));
          if (probe_matches(k2, qpsk2, d)) begin
            defaults++;
            outcome = {outcome, "D"};
            stream_held(d, 2);
          end else begin
            kept++;
            outcome = {outcome, "K"};
            stream_held(a, a.sets);
          end
          if (k1 != k2 || qpsk1 != qpsk2) changed++;
        end
        $display("reset gates, %s: 16 offsets, %0d kept %s, %0d took the defaults, %0d changed between two compute resets, whole and bit-exact every time (%s)",
                 scenario == 0 ? "rst_n released as ahb_hresetn falls" : "ahb_hresetn released as rst_n falls", kept, a.name, defaults, changed, outcome);
      end
    endtask

    static task automatic test_reset_edges();
      init_run();
      commit_reset_sweep();
      result_reset_sweep();
      reset_gate_sweep();
    endtask

    // release edges

    // both resets asserted together for four hclk cycles
    static task automatic pair_assert();
      bus_lock();
      @(negedge clk);
      rst_n = 1'b0;
      drv_mode = DRIVE_GARBAGE;
      @(negedge hclk);
      ahb_hresetn = 1'b0;
      repeat (3) @(negedge hclk);
    endtask

    // releases ahb_hresetn with the queued accesses and rst_n after_edge0 ns after E0
    // E0 is the hclk rising edge before the release, so the first address phase is on E1. rst_n rises just
    // after the next clk falling edge, so that the count of dropped samples stays exact.
    static task automatic pair_release(input real after_edge0);
      realtime release_time;
      realtime rst_time;
      release_time = next_hclk_fall($realtime);
      rst_time = release_time - hclk_period / 2.0 + after_edge0;
      fork
        begin
          wait_until(rst_time);
          @(negedge clk);
          #0.1;
          rst_n = 1'b1;
          drv_garbage_left = DROP_EDGES - 1;
        end
      join_none
      release_hreset_on_drive = 1'b1;
      ahb_run();
      bus_unlock();
      if (hreset_release_time < release_time - 0.001 || hreset_release_time > release_time + 0.001)
        fatal($sformatf("ahb_hresetn was released at %0.3f ns, expected %0.3f ns", hreset_release_time, release_time));
    endtask

    // STATUS read outside the register model, so that each case reports its own outcome
    static task automatic poll_status(output bit [31:0] value);
      probe_mode = 1'b1;
      bus_lock();
      op_read(ADDR_STATUS);
      ahb_run();
      value = ops[0].rdata;
      if (ops[0].error) fail("STATUS read answered with ERROR");
      bus_unlock();
      probe_mode = 1'b0;
    endtask

    // polls STATUS after a commit until the compute domain holds its settings
    // The first read, every read issued while rst_n is asserted and every read that shows COMPUTE_RESET must
    // show COMMIT_PENDING, since the compute domain has then not taken the commit.
    static task automatic commit_polls(inout string problems);
      bit [31:0] value;
      bit [31:0] miss_value;
      bit in_reset;
      bit settled;
      int reads;
      int misses;
      int uncommitted_reads;
      realtime deadline;
      reads = 0;
      misses = 0;
      uncommitted_reads = 0;
      deadline = $realtime + 6000.0;
      // a while loop, because Verilator 5.046 lost the updates of these locals after a forever loop left by break
      settled = 1'b0;
      while (!settled) begin
        in_reset = !rst_n;
        poll_status(value);
        reads++;
        if (verbose) $display("t=%0.3f ns: STATUS %h%s", $realtime, value, in_reset ? " with rst_n asserted" : "");
        if ((reads == 1 || in_reset || value[0]) && !value[1]) begin
          if (misses == 0) miss_value = value;
          misses++;
        end
        if (value[3]) uncommitted_reads++;
        settled = (value[1:0] == 2'b00 && !in_reset);
        if (!settled && $realtime > deadline) begin
          problems = {problems, $sformatf(", settings not taken within 6000 ns (STATUS %h)", value)};
          settled = 1'b1;
        end
      end
      if (misses > 0)
        problems = {problems, $sformatf(", COMMIT_PENDING 0 in %0d of %0d STATUS reads before the settings were taken (first STATUS %h)", misses, reads, miss_value)};
      if (uncommitted_reads > 0)
        problems = {problems, $sformatf(", UNCOMMITTED 1 in %0d STATUS reads after the commit", uncommitted_reads)};
    endtask

    // releases the queued accesses after both resets and judges the settings that the compute domain takes
    static task automatic release_case(input string label, input real after_edge0, input int k_expected, input bit qpsk_expected,
                                       input bit delay_probe);
      string problems;
      int k;
      bit qpsk;
      logic [63:0] estimate;
      logic [15:0] expected [4];
      problems = "";
      pair_release(after_edge0);
      commit_polls(problems);
      probe_settings(k, qpsk);
      if (k != k_expected || qpsk != qpsk_expected)
        problems = {problems, $sformatf(", %s in force, expected %s", probe_text(k, qpsk), probe_text(k_expected, qpsk_expected))};
      // antenna 1 delayed by 4 samples against the others
      if (delay_probe) begin
        probe_delay(estimate);
        expected = '{16'hC000, 16'h0000, 16'h0000, 16'h0000};
        for (int b = 0; b < 4; b++)
          if (circular_distance(estimate[16 * b +: 16], expected[b]) > 16'h0800) begin
            problems = {problems, $sformatf(", delay probe estimate %h, expected %h %h %h %h within 0800 as DELAY 00000040 gives",
                                            estimate, expected[3], expected[2], expected[1], expected[0])};
            break;
          end
      end
      if (problems != "") fail({label, ":", problems.substr(1, problems.len() - 1)});
      else $display("%s: COMMIT_PENDING held until the settings were taken, %s in force", label, probe_text(k, qpsk));
    endtask

    // commits in the first hclk cycles after ahb_hresetn ends, while rst_n is still asserted or just released
    static task automatic release_commits();
      case_t a;
      read_case("short_a", a);

      prime_resets();
      pair_assert();
      checks_on = 1'b1;
      op_write(ADDR_CONTROL, 32'h0000_0711);
      op_write(ADDR_COMMIT, 32'h1);
      op_read(ADDR_CONTROL);
      release_case("power-on, CONTROL 00000711 on E1, COMMIT on E2, rst_n 100 ns after E0", 100.0, 8, 1'b1, 1'b0);
      probe_lags();

      pair_assert();
      op_write(ADDR_COMMIT, 32'h1);
      op_read(ADDR_CONTROL);
      op_read(ADDR_DELAY);
      release_case("both resets, COMMIT of the reset values on E1, rst_n 100 ns after E0", 100.0, 7, 1'b0, 1'b0);

      pair_assert();
      op_write(ADDR_CONTROL, 32'h0000_0711);
      op_read(ADDR_CONTROL);
      op_write(ADDR_COMMIT, 32'h1);
      op_read(ADDR_CONTROL);
      release_case("both resets, CONTROL 00000711 on E1, COMMIT on E3, rst_n 100 ns after E0", 100.0, 8, 1'b1, 1'b0);

      configure(a);
      start_stream(a.sets);
      wait (drv_i >= 100 || st_aborted);
      pair_assert();
      wait_stream_done(1'b0);
      op_write(ADDR_DELAY, 32'h0000_0040);
      op_write(ADDR_COMMIT, 32'h1);
      op_read(ADDR_DELAY);
      op_read(ADDR_CONTROL);
      release_case("both resets in mid-traffic, DELAY 00000040 on E1, COMMIT on E2, rst_n one hclk cycle after ahb_hresetn", 20.0, 7, 1'b0, 1'b1);
    endtask

    // ahb_hresetn alone from the hclk edge after a set of short_a until shortly before the next one
    // The stream start is moved by up to 13 clk cycles so that the release, on an hclk falling edge, comes the
    // wanted number of hclk cycles before fe_estimate_valid of the next set rises. That set is ready more than
    // five hclk cycles after the release, so SEQUENCE must show it before the third set comes.
    static task automatic result_release_sweep();
      case_t a;
      real offsets [7] = '{5.5, 6.0, 7.05, 7.5, 8.0, 9.0, 12.0};
      realtime start;
      realtime lead;
      realtime now;
      realtime valid_rise;
      realtime release_time;
      realtime best_release;
      real error;
      real best_error;
      real offset;
      int best_delay;
      int base;
      int arrived;
      bit [31:0] value;
      read_case("short_a", a);
      configure(a);
      start_stream(a.sets);
      start = $realtime;
      wait_stream_done(1'b0);
      lead = result_log[st_log_base + 1].time_ns + clk_lead - clk_period - start;
      arrived = 0;
      foreach (offsets[i]) begin
        configure(a);
        @(negedge clk);
        now = $realtime;
        best_delay = -1;
        best_error = 1.0e9;
        best_release = 0.0;
        for (int m = 0; m < 14; m++) begin
          valid_rise = now + real'(m + 1) * clk_period + lead;
          release_time = next_hclk_fall(valid_rise - (offsets[i] + 0.5) * hclk_period);
          error = (valid_rise - release_time) / hclk_period - offsets[i];
          if (error < 0.0) error = -error;
          if (error < best_error && clk_edge_distance(release_time) >= 0.3) begin
            best_error = error;
            best_delay = m;
            best_release = release_time;
          end
        end
        if (best_error > 0.1) fatal($sformatf("no stream start puts the release %0.2f hclk cycles before a set", offsets[i]));
        repeat (best_delay) @(negedge clk);
        start_stream(a.sets);
        base = st_log_base;
        wait (result_log.size() > base || st_aborted);
        fabric_reset_assert();
        wait_until(best_release - 0.75 * hclk_period);
        fabric_reset_release(i);
        if (hreset_release_time < best_release - 0.001 || hreset_release_time > best_release + 0.001)
          fatal($sformatf("ahb_hresetn was released at %0.3f ns, expected %0.3f ns", hreset_release_time, best_release));
        value = '0;
        while (last_match < base + 1 && result_log.size() < base + 3 && !st_aborted) ahb_read(ADDR_SEQUENCE, value);
        if (result_log.size() < base + 2) fatal("result release sweep: the stream's second set was not sent");
        valid_rise = result_log[base + 1].time_ns + clk_lead - clk_period;
        offset = (valid_rise - best_release) / hclk_period;
        if (offset < offsets[i] - 0.1 || offset > offsets[i] + 0.1)
          fatal($sformatf("the release came %0.2f hclk cycles before the set, not %0.2f", offset, offsets[i]));
        if (last_match == base + 1) begin
          arrived++;
          read_results();
          $display("ahb_hresetn released %0.2f hclk cycles before fe_estimate_valid of set %0d: shown by SEQUENCE, shadow bit-exact",
                   offset, result_log[base + 1].seq);
        end else begin
          fail($sformatf("ahb_hresetn released %0.2f hclk cycles before fe_estimate_valid of set %0d: the set was lost, SEQUENCE read %0d until set %0d came",
                         offset, result_log[base + 1].seq, value[15:0], result_log[base + 1].seq + 1));
        end
        wait_stream_done(1'b0);
      end
      $display("ahb_hresetn released 5.5 to 12 hclk cycles before a set of %s: %0d of %0d sets arrived", a.name, arrived, $size(offsets));
    endtask

    // rst_n alone released 1 to 8.5 ns after an hclk edge E0, with CONTROL and DELAY written during the reset and
    // COMMIT with its address phase on E1
    // The compute domain raises its own request after the release, and two hclk synchronizer stages keep it from
    // the settings sender until E2, the edge that takes the COMMIT, so the commit meets no transfer. It is
    // requested on E7, and the compute domain takes it on the third clk edge after that and starts with it. Zero
    // samples are valid throughout, so the first set shows the mode and, by its cycle, the edge of the only
    // restart. E0 is chosen so that E7 lies 0.5 ns or more from every clk edge.
    static task automatic compute_release_commits();
      case_t b;
      real offsets [4] = '{1.0, 3.5, 6.0, 8.5};
      realtime edge0;
      realtime request_edge;
      realtime take_edge;
      longint first_cyc;
      longint expected_cyc;
      int tries;
      bit found;
      real x;
      read_case("short_b", b);
      foreach (offsets[i]) begin
        configure(b);
        compute_reset_assert();
        bus_lock();
        op_write(ADDR_CONTROL, 32'h0000_0000);
        op_write(ADDR_DELAY, 32'h0000_0000);
        ahb_run();
        tries = 0;
        found = 1'b0;
        while (!found) begin
          @(posedge hclk);
          edge0 = $realtime;
          request_edge = edge0 + 7.0 * hclk_period;
          x = (request_edge - clk_rise) / clk_period;
          x = x - $floor(x);
          found = (tries >= 4 && x * clk_period >= 0.5 && (1.0 - x) * clk_period >= 0.5);
          tries++;
          if (tries > 50) fatal("no hclk edge found with the clk phase that the release commit case needs");
        end
        take_edge = next_clk_rise(request_edge) + 2.0 * clk_period;
        wait_until(edge0 + offsets[i]);
        rst_n = 1'b1;
        drv_mode = DRIVE_ZERO;
        probe_first_cyc = -1;
        probe_set_cyc = -1;
        probe_on = 1'b1;
        first_cyc = -1;
        op_write(ADDR_COMMIT, 32'h1);
        for (int r = 0; r < 4; r++) op_read(ADDR_STATUS);
        fork
          ahb_run();
          begin
            wait (ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == ADDR_COMMIT);
            @(posedge hclk);
            if ($realtime - edge0 < hclk_period - 0.001 || $realtime - edge0 > hclk_period + 0.001)
              fatal($sformatf("the COMMIT address phase was taken %0.2f ns after E0", $realtime - edge0));
            wait_until(take_edge + 1.5 * clk_period);
            first_cyc = cyc;
          end
        join
        bus_unlock();
        expected_cyc = first_cyc + 127 + ESTIMATE_LATENCY;
        wait (probe_set_cyc >= 0 || cyc > expected_cyc + 400);
        compute_reset_assert();
        probe_on = 1'b0;
        if (probe_set_cyc < 0)
          fail($sformatf("rst_n %0.1f ns after E0, COMMIT on E1: no set from the zero stream", offsets[i]));
        else if (probe_set_cyc != expected_cyc || probe_estimate != {4{ZERO_ESTIMATE_BPSK}})
          fail($sformatf("rst_n %0.1f ns after E0, COMMIT on E1: first set %h in clk cycle %0d, expected %h in cycle %0d from one restart on the third clk edge after E7",
                         offsets[i], probe_estimate, probe_set_cyc, {4{ZERO_ESTIMATE_BPSK}}, expected_cyc));
        else
          $display("rst_n %0.1f ns after E0, COMMIT on E1: BPSK k = 7 in force from the third clk edge after E7", offsets[i]);
        repeat (5) @(posedge hclk);
        compute_reset_release();
        wait_settled();
      end
    endtask

    static task automatic test_release_edges();
      release_commits();
      result_release_sweep();
      compute_release_commits();
    endtask

    // At about -10 dB the prompt phase alone is off by up to about half the branch spacing, so the check is
    // that each settled estimate lies on the branch next to the true phase: within 90 degrees in BPSK, and
    // within 45 degrees plus 5 for the data-aided phase at a branch boundary in QPSK.
    static task automatic test_low_snr();
      logic [15:0] truth [4];
      init_run();
      stream_case("low_snr_bpsk", READER_LIGHT);
      truth = '{16'h8000, 16'h0000, 16'h0000, 16'h0000};
      check_phase(truth, 90 * 65536 / 360);
      stream_case("low_snr_qpsk", READER_LIGHT);
      truth = '{16'h4000, 16'h0000, 16'h0000, 16'h0000};
      check_phase(truth, 50 * 65536 / 360);
    endtask

    static task automatic map_sweep(input bit write);
      bus_lock();
      for (int address = 0; address < 256; address += 4) begin
        if (write) begin
          if (address != ADDR_COMMIT) op_write(12'(address), $urandom);
        end else begin
          op_read(12'(address));
        end
      end
      if (write) op_write(12'hFFC, $urandom);
      op_read(12'h100);
      op_read(12'h400);
      op_read(12'h800);
      op_read(12'hFFC);
      ahb_run();
      bus_unlock();
    endtask

    static task automatic test_ahb();
      case_t c;
      bit [31:0] patterns [$];
      bit [11:0] address;
      int kind;
      init_run();

      // reset values over the map, then read-back
      map_sweep(1'b0);
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, $urandom, $urandom, $urandom, $urandom};
      bus_lock();
      foreach (patterns[i]) begin
        op_write(ADDR_CONTROL, patterns[i]);
        op_read(ADDR_CONTROL);
        op_write(ADDR_DELAY, ~patterns[i]);
        op_read(ADDR_DELAY);
        op_read(ADDR_CONTROL, $urandom_range(0, 2));
      end
      ahb_run();
      bus_unlock();

      // writes to read-only words, and a COMMIT of zero
      map_sweep(1'b1);
      map_sweep(1'b0);
      bus_lock();
      op_write(ADDR_COMMIT, 32'hFFFF_FFFE);
      op_read(ADDR_STATUS);
      op_read(ADDR_COMMIT);
      ahb_run();
      bus_unlock();

      // ERROR responses
      bus_lock();
      for (int s = 0; s < 8; s++) begin
        if (s == 2) continue;
        op_write(ADDR_CONTROL, $urandom, 0, 3'(s));
        op_read(ADDR_DELAY, 0, 3'(s));
        op_write(ADDR_COMMIT, 32'h1, 0, 3'(s));
        op_read(ADDR_CONTROL);
      end
      for (int m = 1; m < 4; m++) begin
        op_write(ADDR_CONTROL + 12'(m), $urandom);
        op_write(ADDR_COMMIT + 12'(m), 32'hFFFF_FFFF);
        op_read(ADDR_DELAY + 12'(m));
        op_read(ADDR_STATUS);
      end
      foreach (patterns[i]) begin
        op_read(12'h030 + 12'(4 * (i % 4)));
        op_write(12'h030 + 12'(4 * (i % 4)), patterns[i]);
        op_read(12'h080 + 12'(4 * i));
        op_read(12'h0C0 + 12'(4 * i), 1);
        op_write(12'h800 | 12'(i * 4), patterns[i]);
        op_read(ADDR_CONTROL);
      end
      for (int b = 0; b < 4; b++)
        for (int j = lags_file; j < 4; j++) begin
          op_read(ADDR_PROFILE + 12'(16 * b + 4 * j));
          op_write(ADDR_PROFILE + 12'(16 * b + 4 * j), $urandom);
        end
      op_read(ADDR_STATUS);
      op_read(ADDR_CONTROL);
      op_read(ADDR_DELAY);
      ahb_run();
      bus_unlock();

      // CONFIGURATION takes only aligned 32-bit accesses
      bus_lock();
      for (int s = 0; s < 8; s++) begin
        if (s == 2) continue;
        op_read(ADDR_CONFIGURATION, 0, 3'(s));
        op_write(ADDR_CONFIGURATION, patterns[s], 0, 3'(s));
        op_read(ADDR_CONFIGURATION);
      end
      for (int m = 1; m < 4; m++) begin
        op_read(ADDR_CONFIGURATION + 12'(m));
        op_write(ADDR_CONFIGURATION + 12'(m), 32'hFFFF_FFFF);
        op_read(ADDR_CONFIGURATION + 12'(m), 0, 3'd0);
        op_write(ADDR_CONFIGURATION + 12'(m), 32'hFFFF_FFFF, 0, 3'd0);
        op_read(ADDR_CONFIGURATION + 12'(m), 0, 3'd1);
        op_write(ADDR_CONFIGURATION + 12'(m), 32'hFFFF_FFFF, 0, 3'd1);
        op_read(ADDR_CONFIGURATION);
      end
      op_read(ADDR_CONTROL);
      op_read(ADDR_DELAY);
      op_read(ADDR_STATUS);
      ahb_run();
      bus_unlock();

      // writes to CONFIGURATION are ignored
      // Each write is followed by reads of every register that a decode fault could let it reach. No
      // commit has been written in this run, so STATUS.UNCOMMITTED shows a write taken by COMMIT.
      bus_lock();
      foreach (patterns[i]) begin
        op_write(ADDR_CONTROL, patterns[(i + 3) % 8]);
        op_write(ADDR_DELAY, ~patterns[(i + 5) % 8]);
        op_write(ADDR_CONFIGURATION, patterns[i] | 32'h1, $urandom_range(0, 1));
        op_read(ADDR_CONFIGURATION);
        op_read(ADDR_CONTROL);
        op_read(ADDR_DELAY);
        op_read(ADDR_STATUS);
        op_write(ADDR_CONFIGURATION, patterns[i]);
        op_write(ADDR_CONFIGURATION, ~patterns[i]);
        op_read(ADDR_COMMIT);
        op_read(ADDR_CONFIGURATION);
      end
      op_read(ADDR_SEQUENCE);
      op_read(ADDR_STATUS);
      ahb_run();
      bus_unlock();

      // IDLE and BUSY transfers carry no access
      bus_lock();
      op_idle(1'b0, 1'b1, ADDR_CONTROL, $urandom);
      op_idle(1'b1, 1'b1, ADDR_DELAY, $urandom);
      op_idle(1'b0, 1'b1, ADDR_COMMIT, 32'h1);
      op_idle(1'b1, 1'b1, ADDR_COMMIT, 32'h1);
      op_idle(1'b0, 1'b0, 12'h0FC, 0);
      op_idle(1'b1, 1'b0, 12'h0FD, 0);
      op_read(ADDR_CONTROL);
      op_idle(1'b1, 1'b1, ADDR_CONTROL, $urandom);
      op_read(ADDR_DELAY);
      op_read(ADDR_STATUS);
      ahb_run();
      bus_unlock();

      // another slave's transfers and wait states
      bus_lock();
      for (int w = 0; w < 5; w++) begin
        op_other(w, 1'b1, ADDR_CONTROL);
        op_write(ADDR_CONTROL, $urandom);
        op_other(w + 1, 1'b0, ADDR_DELAY);
        op_write(ADDR_DELAY, $urandom);
        op_other(w, 1'b1, ADDR_COMMIT);
        op_read(ADDR_CONTROL);
        op_other(2, 1'b0, ADDR_STATUS);
        op_write(12'h01C, $urandom);
        op_other(w, 1'b1, ADDR_DELAY);
        op_read(12'h0F0);
        op_other(1, 1'b1, ADDR_CONTROL);
        op_read(ADDR_DELAY);
        op_read(ADDR_STATUS);
      end
      ahb_run();
      bus_unlock();

      // random traffic
      bus_lock();
      for (int i = 0; i < 240; i++) begin
        kind = $urandom_range(0, 9);
        address = 12'($urandom_range(0, 40) * 4);
        if ($urandom_range(0, 7) == 0) address = address + 12'($urandom_range(1, 3));
        if (address == ADDR_COMMIT) address = ADDR_CONTROL;
        case (kind)
          0: op_idle(1'($urandom), 1'($urandom), address, $urandom);
          1: op_other($urandom_range(0, 3), 1'($urandom), address);
          2: op_write(address, $urandom, $urandom_range(0, 1), 3'($urandom_range(0, 3)));
          3, 4: op_write(address, $urandom, $urandom_range(0, 1));
          default: op_read(address, $urandom_range(0, 1));
        endcase
      end
      op_read(ADDR_STATUS);
      ahb_run();
      bus_unlock();
      $display("register map, responses and wait states checked");

      // read shadow while sets arrive
      read_case("workload", c);
      configure(c);
      reader_start(READER_SHADOW);
      start_stream(24);
      wait_stream_done();
      reader_stop();
      $display("read shadow: %0d sets read, %0d of them while a new set was sent", shadow_sets_read, shadow_sets_overlapped);
      if (shadow_sets_overlapped < 8) fail("read shadow: too few reads overlapped a new set");
    endtask

  endclass


  initial begin : result_reader
    forever begin
      wait (reader_run);
      Bench::reader_loop(reader_mode);
    end
  end

  // setup
  task automatic watchdog();
    #(watchdog_ns);
    fatal($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
  endtask

  initial begin
    zero_set.seq = 0;
    zero_set.estimate = '0;
    zero_set.readout = '0;
    zero_set.profile = '0;
    zero_set.window_full = 1'b0;
    zero_set.cycle = 0;
    zero_set.time_ns = 0.0;
    shadow = zero_set;
    for (int g = 0; g < MAX_SETS; g++) begin
      st_seg_end[g] = -1;
      drv_gap_after[g] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) fatal("no +test= given");
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period < 1.0 || clk_period > 100.0) fatal("+period_ns is out of range");
    end
    case (test_name)
      "workload": begin hclk_offset = 3.31; watchdog_ns = 150000.0; end
      "phase": begin hclk_offset = 5.17; watchdog_ns = 200000.0; end
      "range": begin hclk_offset = 7.93; watchdog_ns = 1500000.0; end
      "gaps": begin hclk_offset = 11.29; watchdog_ns = 300000.0; end
      "window": begin hclk_offset = 13.07; watchdog_ns = 500000.0; end
      "results": begin hclk_offset = 1.73; watchdog_ns = 300000.0; end
      "commits": begin hclk_offset = 17.51; watchdog_ns = 800000.0; end
      "resets": begin hclk_offset = 9.61; watchdog_ns = 800000.0; end
      "ahb": begin hclk_offset = 15.37; watchdog_ns = 300000.0; end
      "reset_edges": begin hclk_offset = 4.21; watchdog_ns = 3000000.0; end
      "low_snr": begin hclk_offset = 6.43; watchdog_ns = 1000000.0; end
      "release_edges": begin hclk_offset = 8.77; watchdog_ns = 300000.0; end
      default: fatal($sformatf("unknown run +test=%s", test_name));
    endcase
    void'($value$plusargs("hclk_offset_ns=%f", hclk_offset));
    read_lags();
    clocks_on = 1'b1;
    fork
      watchdog();
    join_none
    case (test_name)
      "workload": Bench::test_workload();
      "phase": Bench::test_phase();
      "range": Bench::test_range();
      "gaps": Bench::test_gaps();
      "window": Bench::test_window();
      "results": Bench::test_results();
      "commits": Bench::test_commits();
      "resets": Bench::test_resets();
      "ahb": Bench::test_ahb();
      "reset_edges": Bench::test_reset_edges();
      "low_snr": Bench::test_low_snr();
      "release_edges": Bench::test_release_edges();
      default: ;
    endcase
    repeat (4) @(posedge hclk);
    $display("run %s: %0d clk cycles, %0d estimate sets, %0d commits", test_name, cyc, sets_total, commits_total);
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
