// Side-by-side testbench of revision A1 and the low-power RTL

`timescale 1ns/1ps

module lp_equiv_tb;

  localparam int LANES = 3;
  localparam int SLOTS = 427;
  localparam int BUCKETS = 1280;
  localparam int RING_LINES = 491;
  localparam real PERIOD_NS = 8.695;
  localparam int PROGRESS_CYCLES = 500000;
  localparam int WAIT_LIMIT = 400000;

  // Random streams
  localparam int S_BEATS = 0;
  localparam int S_READY = 1;
  localparam int S_BUS = 2;
  localparam int S_PLAN = 3;

  // Sequencer states
  localparam int IDLE = 0;
  localparam int ARMED = 1;
  localparam int SETTLE = 2;
  localparam int DWELL = 3;
  localparam int DRAIN = 4;

  // Register offsets
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] START_INC = 8'h08;
  localparam logic [7:0] STEP_INC = 8'h0C;
  localparam logic [7:0] NUM_STEPS = 8'h10;
  localparam logic [7:0] DWELL_REG = 8'h14;
  localparam logic [7:0] SETTLE_REG = 8'h18;
  localparam logic [7:0] AMPLITUDE = 8'h1C;
  localparam logic [7:0] B0 = 8'h20;
  localparam logic [7:0] A2 = 8'h30;
  localparam logic [7:0] ERRORS = 8'h34;
  localparam logic [7:0] STEP = 8'h38;
  localparam logic [7:0] ID = 8'h3C;
  localparam logic [7:0] REVISION = 8'h40;
  localparam int REGISTERS = 17;

  // Minimum reset lengths in clk cycles: 16 for rst_n, 8 bus cycles for axi_aresetn
  localparam int CORE_RESET_MIN = 16;
  localparam int BUS_RESET_MIN = 16;

  // Kinds of write
  localparam logic [3:0] W_CONFIG = 4'd0;
  localparam logic [3:0] W_START = 4'd1;
  localparam logic [3:0] W_ABORT = 4'd2;
  localparam logic [3:0] W_JUNK = 4'd3;

  typedef struct packed {
    logic [11:0] gap;
    logic [3:0]  kind;
    logic [3:0]  strobe;
    logic [31:0] data;
    logic [7:0]  address;
  } write_op_t;

  // Shared inputs
  logic         clk;
  logic         rst_n;
  logic         axi_aclk;
  logic         axi_aresetn;
  logic         adc_valid;
  logic         adc_turn;
  logic [47:0]  adc_data;
  logic         drn_ready;
  logic [7:0]   s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;

  // Outputs of revision A1
  logic         a1_exc_valid;
  logic [47:0]  a1_exc_data;
  logic         a1_drn_valid;
  logic         a1_drn_last;
  logic [255:0] a1_drn_data;
  logic         a1_awready;
  logic         a1_wready;
  logic [1:0]   a1_bresp;
  logic         a1_bvalid;
  logic         a1_arready;
  logic [31:0]  a1_rdata;
  logic [1:0]   a1_rresp;
  logic         a1_rvalid;
  logic [7:0]   a1_scan_out;

  // Outputs of the LP RTL
  logic         lp_exc_valid;
  logic [47:0]  lp_exc_data;
  logic         lp_drn_valid;
  logic         lp_drn_last;
  logic [255:0] lp_drn_data;
  logic         lp_awready;
  logic         lp_wready;
  logic [1:0]   lp_bresp;
  logic         lp_bvalid;
  logic         lp_arready;
  logic [31:0]  lp_rdata;
  logic [1:0]   lp_rresp;
  logic         lp_rvalid;
  logic [7:0]   lp_scan_out;

  // Registers without reset start at zero in both copies, because the simulator is built with --x-initial 0
  btf dut_a1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .adc_valid     (adc_valid),
    .adc_turn      (adc_turn),
    .adc_data      (adc_data),
    .exc_valid     (a1_exc_valid),
    .exc_data      (a1_exc_data),
    .drn_valid     (a1_drn_valid),
    .drn_last      (a1_drn_last),
    .drn_data      (a1_drn_data),
    .drn_ready     (drn_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (a1_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (a1_wready),
    .s_axi_bresp   (a1_bresp),
    .s_axi_bvalid  (a1_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (a1_arready),
    .s_axi_rdata   (a1_rdata),
    .s_axi_rresp   (a1_rresp),
    .s_axi_rvalid  (a1_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (a1_scan_out)
  );

  lp_btf dut_lp (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .adc_valid     (adc_valid),
    .adc_turn      (adc_turn),
    .adc_data      (adc_data),
    .exc_valid     (lp_exc_valid),
    .exc_data      (lp_exc_data),
    .drn_valid     (lp_drn_valid),
    .drn_last      (lp_drn_last),
    .drn_data      (lp_drn_data),
    .drn_ready     (drn_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (lp_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (lp_wready),
    .s_axi_bresp   (lp_bresp),
    .s_axi_bvalid  (lp_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (lp_arready),
    .s_axi_rdata   (lp_rdata),
    .s_axi_rresp   (lp_rresp),
    .s_axi_rvalid  (lp_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (lp_scan_out)
  );

  // Accumulating writes of A1 by the kept sum they add to, bit 2 * lane for I and the next bit for Q
  logic [2*LANES-1:0] add_writing;
  logic [2*LANES-1:0] add_written;
  logic [2*LANES-1:0] add_older;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_kept
    wire add_i = dut_a1.u_lane[lane].u_core.u_accum_i.write_valid & dut_a1.u_lane[lane].u_core.u_accum_i.write_add;
    wire add_q = dut_a1.u_lane[lane].u_core.u_accum_q.write_valid & dut_a1.u_lane[lane].u_core.u_accum_q.write_add;
    wire [2:0] hit_i = {dut_a1.u_lane[lane].u_core.u_accum_i.hit_older, dut_a1.u_lane[lane].u_core.u_accum_i.hit_written,
                        dut_a1.u_lane[lane].u_core.u_accum_i.hit_writing};
    wire [2:0] hit_q = {dut_a1.u_lane[lane].u_core.u_accum_q.hit_older, dut_a1.u_lane[lane].u_core.u_accum_q.hit_written,
                        dut_a1.u_lane[lane].u_core.u_accum_q.hit_writing};

    // Take the first match, as the accumulator's mux does
    assign add_writing[2*lane +: 2] = {add_q & hit_q[0], add_i & hit_i[0]};
    assign add_written[2*lane +: 2] = {add_q & (hit_q[1:0] == 2'b10), add_i & (hit_i[1:0] == 2'b10)};
    assign add_older[2*lane +: 2] = {add_q & (hit_q == 3'b100), add_i & (hit_i == 3'b100)};
  end

  // Run settings
  int seed;
  int cycle_budget;
  int malformed_rate;
  longint unsigned rng [4];

  // Progress and comparison
  int cycle;
  bit compare_on;
  int compared;
  int mismatches;
  int collisions_seen;
  event tick_done;

  // Turn in progress
  int turn_lines;
  int turn_beats;
  bit turn_open;
  bit turn_marked;
  bit turn_random_data;
  int turn_slot;
  int drift_offset;
  bit dwell_drawn;
  bit dwell_short;
  logic signed [15:0] pattern [BUCKETS];

  // drn_ready
  int ready_mode;
  int ready_left;
  int ready_low_run;
  int ready_low_longest;
  int stall_until;

  // Resets
  int core_reset_left;
  int bus_reset_left;

  // Bus master
  write_op_t write_queue [$];
  int bus_quiet;
  int junk_per_mille;
  int write_phase;
  write_op_t write_op;
  int write_age;
  int write_gap;
  int aw_delay;
  int w_delay;
  int b_delay;
  bit write_taken;
  bit response_taken;
  logic [1:0] response_seen;
  int read_phase;
  logic [7:0] read_address;
  int read_age;
  int ar_delay;
  int r_delay;
  bit read_taken;
  bit data_taken;
  logic [1:0] read_response_seen;

  // Coverage
  int beats;
  int turns;
  int turns_back_to_back;
  int turns_ring;
  int turns_gapped;
  int turns_sparse;
  int turns_malformed;
  int turns_short;
  int sweeps;
  int markers_m0;
  int steps_most;
  int dwell_most;
  int settle_most;
  int hops;
  int hops_stalled;
  int packets;
  int aborts_in [5];
  int aborts_taken;
  int bus_reset_aborts;
  bit bus_in_reset_seen;
  int resets_core;
  int resets_bus;
  int resets_both;
  int resets_minimum;
  int resets_mid_turn;
  int resets_in [5];
  int writes_okay;
  int writes_error;
  int writes_abandoned;
  int starts_refused;
  int reads_okay;
  int reads_error;
  int reads_abandoned;
  int reads_of [REGISTERS + 1];
  int waits_expired;
  int adds_writing;
  int adds_written;
  int adds_older;

  // xorshift64*, so that a seed gives the same run on any build
  function automatic longint unsigned draw(input int stream);
    longint unsigned x;
    x = rng[stream];
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    rng[stream] = x;
    return x * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int below(input int stream, input int limit);
    longint unsigned high;
    high = draw(stream) >> 32;
    return int'(high % longint'(limit));
  endfunction

  function automatic int between(input int stream, input int low, input int high);
    return low + below(stream, high - low + 1);
  endfunction

  function automatic bit chance(input int stream, input int numerator, input int denominator);
    return below(stream, denominator) < numerator;
  endfunction

  function automatic logic [31:0] word(input int stream);
    return 32'(draw(stream) >> 32);
  endfunction

  function automatic logic signed [15:0] sat16(input int value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return -16'sd32768;
    return 16'(value);
  endfunction

  // Clocks, rising edges aligned
  initial begin
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Comparison of every output
  task automatic compare_port(input string name, input logic [255:0] a1, input logic [255:0] lp);
    if (a1 !== lp) begin
      mismatches++;
      $display("lp_equiv: MISMATCH at cycle %0d (%0.3f ns): %s is %0h on A1 and %0h on LP", cycle, $realtime, name, a1, lp);
    end
  endtask

  task automatic compare_outputs();
    compare_port("exc_valid", 256'(a1_exc_valid), 256'(lp_exc_valid));
    compare_port("exc_data", 256'(a1_exc_data), 256'(lp_exc_data));
    compare_port("drn_valid", 256'(a1_drn_valid), 256'(lp_drn_valid));
    compare_port("drn_last", 256'(a1_drn_last), 256'(lp_drn_last));
    compare_port("drn_data", a1_drn_data, lp_drn_data);
    compare_port("s_axi_awready", 256'(a1_awready), 256'(lp_awready));
    compare_port("s_axi_wready", 256'(a1_wready), 256'(lp_wready));
    compare_port("s_axi_bresp", 256'(a1_bresp), 256'(lp_bresp));
    compare_port("s_axi_bvalid", 256'(a1_bvalid), 256'(lp_bvalid));
    compare_port("s_axi_arready", 256'(a1_arready), 256'(lp_arready));
    compare_port("s_axi_rdata", 256'(a1_rdata), 256'(lp_rdata));
    compare_port("s_axi_rresp", 256'(a1_rresp), 256'(lp_rresp));
    compare_port("s_axi_rvalid", 256'(a1_rvalid), 256'(lp_rvalid));
    compare_port("scan_out", 256'(a1_scan_out), 256'(lp_scan_out));
    compared++;
    if (mismatches != 0) begin
      fail($sformatf("%0d ports differ at cycle %0d", mismatches, cycle));
    end

    // A collision leaves the word read undefined, which two states would hide
    if (btf_sram_check::collisions != collisions_seen) begin
      fail($sformatf("%0d SRAM collisions at cycle %0d", btf_sram_check::collisions - collisions_seen, cycle));
    end
  endtask

  task automatic fail(input string why);
    $display("lp_equiv: %s", why);
    report();
    $display("LP-EQUIV FAIL seed %0d: %s", seed, why);
    $fflush();
    $fatal(1, "lp_equiv: run failed");
  endtask

  // Coverage from revision A1's own state, sampled before the inputs change
  task automatic observe();
    int state;
    state = int'(dut_a1.u_seq.state);
    if (dut_a1.u_seq.hop) begin
      hops++;
      if (!drn_ready) hops_stalled++;
    end
    if (dut_a1.u_seq.start_sweep) begin
      sweeps++;
      if (int'(dut_a1.u_seq.cfg_num_steps) > steps_most) steps_most = int'(dut_a1.u_seq.cfg_num_steps);
      if (int'(dut_a1.u_seq.cfg_dwell) > dwell_most) dwell_most = int'(dut_a1.u_seq.cfg_dwell);
      if (int'(dut_a1.u_seq.cfg_settle) > settle_most) settle_most = int'(dut_a1.u_seq.cfg_settle);
    end
    if (dut_a1.u_seq.m0) markers_m0++;
    if (dut_a1.core_rst_n && dut_a1.u_seq.abort_level && !dut_a1.u_seq.abort_level_q && state <= DRAIN) begin
      aborts_in[state]++;
    end
    if (dut_a1.core_rst_n && dut_a1.u_seq.bus_in_reset && !bus_in_reset_seen && state != IDLE && state != DRAIN) begin
      bus_reset_aborts++;
    end
    bus_in_reset_seen = dut_a1.u_seq.bus_in_reset;
    adds_writing += $countones(add_writing);
    adds_written += $countones(add_written);
    adds_older += $countones(add_older);
    if (dut_a1.u_seq.abort_taken) aborts_taken++;
    if (a1_drn_valid && drn_ready && a1_drn_last) packets++;
    if (a1_drn_valid && !drn_ready) begin
      ready_low_run++;
      if (ready_low_run > ready_low_longest) ready_low_longest = ready_low_run;
    end else if (drn_ready) begin
      ready_low_run = 0;
    end

    // Stall the drain across the hop of one last dwell turn in three
    if (state == DWELL && dut_a1.u_seq.dwell_left == 9'd1 && dut_a1.u_input.beat_valid
        && dut_a1.u_input.beat_slot == 9'd400 && chance(S_READY, 1, 3)) begin
      stall_until = cycle + between(S_READY, 60, 1500);
    end
  endtask

  // Whether the marker of the next turn finds A1's sequencer dwelling
  // After a turn of one beat the sequencer has not yet seen its marker, so the guess can be one turn late.
  function automatic bit dwell_ahead();
    if (!dut_a1.core_rst_n || dut_a1.u_seq.abort_pending) return 1'b0;
    case (int'(dut_a1.u_seq.state))
      ARMED: return dut_a1.u_seq.settle == 8'd0;
      SETTLE: return dut_a1.u_seq.settle_left <= 8'd1 && !dut_a1.u_seq.drain_pending;
      DWELL: return dut_a1.u_seq.dwell_left != 9'd1;
      default: return 1'b0;
    endcase
  endfunction

  // One turn: its beat count, its length in cycles and its marker
  task automatic begin_turn();
    int kind;
    int count;
    int lines;
    count = SLOTS;
    turn_marked = 1'b1;

    // Draw once a dwell period whether it runs on short turns
    if (!dwell_ahead()) begin
      dwell_drawn = 1'b0;
      dwell_short = 1'b0;
    end else if (!dwell_drawn) begin
      dwell_drawn = 1'b1;
      dwell_short = malformed_rate > 0 && chance(S_BEATS, 1, 3);
    end

    kind = below(S_BEATS, 100);
    if (dwell_short) begin
      // Turns of 1 to 3 beats bring a slot back within the last three writes, and one of 4 beats just misses.
      // Most are back to back, so that the slot comes back before its sum has landed in the SRAM.
      count = between(S_BEATS, 1, 4);
      lines = count + (chance(S_BEATS, 1, 4) ? between(S_BEATS, 1, 3) : 0);
      turns_short++;
    end else if (malformed_rate > 0 && below(S_BEATS, 1000) < malformed_rate) begin
      case (below(S_BEATS, 4))
        0: count = between(S_BEATS, 16, SLOTS - 1);
        1: count = between(S_BEATS, 1, 15);
        2: count = between(S_BEATS, SLOTS + 1, SLOTS + 60);
        default: turn_marked = 1'b0;
      endcase
      lines = count + below(S_BEATS, 100);
      turns_malformed++;
    end else if (kind < 25) begin
      lines = count;
      turns_back_to_back++;
    end else if (kind < 65) begin
      lines = RING_LINES;
      turns_ring++;
    end else if (kind < 95) begin
      lines = count + between(S_BEATS, 1, 200);
      turns_gapped++;
    end else begin
      lines = count + between(S_BEATS, 200, 1500);
      turns_sparse++;
    end
    turn_lines = lines;
    turn_beats = count - 1;
    turn_open = 1'b1;
    turn_slot = 0;
    turn_random_data = chance(S_BEATS, 1, 10);
    drift_offset += between(S_BEATS, -400, 400);
    if (drift_offset > 9000) drift_offset = 9000;
    if (drift_offset < -9000) drift_offset = -9000;
    turns++;
  endtask

  task automatic drive_adc();
    bit beat;
    bit marker;
    int bunch;
    int value;
    if (turn_lines == 0) begin_turn();
    marker = 1'b0;
    if (turn_open) begin
      beat = 1'b1;
      marker = turn_marked;
      turn_open = 1'b0;
    end else begin
      beat = below(S_BEATS, turn_lines) < turn_beats;
      if (beat) turn_beats--;
    end
    turn_lines--;

    if (!beat) begin
      adc_valid = 1'b0;
      adc_turn = chance(S_BEATS, 1, 9);
      adc_data = 48'({word(S_BEATS), word(S_BEATS)});
      return;
    end
    adc_valid = 1'b1;
    adc_turn = marker;
    for (int lane = 0; lane < LANES; lane++) begin
      bunch = turn_slot * LANES + lane;
      if (bunch >= BUCKETS) bunch = BUCKETS - 1;
      if (turn_random_data) begin
        value = int'($signed(16'(word(S_BEATS))));
      end else if (chance(S_BEATS, 1, 97)) begin
        value = chance(S_BEATS, 1, 2) ? -32768 : 32767;
      end else begin
        value = int'(pattern[bunch]) + drift_offset + between(S_BEATS, -1200, 1200);
      end
      adc_data[16*lane +: 16] = sat16(value);
    end
    turn_slot++;
    beats++;
  endtask

  // drn_ready in stretches of one kind, and the stalls across hops
  task automatic drive_ready();
    if (ready_left == 0) begin
      ready_mode = below(S_READY, 100);
      ready_left = between(S_READY, 100, 3000);
      if (ready_mode >= 80 && ready_mode < 95) ready_left = between(S_READY, 50, 2500);
    end
    ready_left--;
    if (ready_mode < 40) begin
      drn_ready = 1'b1;
    end else if (ready_mode < 65) begin
      drn_ready = chance(S_READY, 1, 2);
    end else if (ready_mode < 80) begin
      drn_ready = (ready_left % 30) >= between(S_READY, 1, 10);
    end else if (ready_mode < 95) begin
      drn_ready = 1'b0;
    end else begin
      drn_ready = chance(S_READY, 1, 8);
    end
    if (cycle < stall_until) drn_ready = 1'b0;
  endtask

  // Core side inputs of the next cycle
  task automatic drive_core();
    rst_n = core_reset_left == 0;
    if (core_reset_left > 0) core_reset_left--;
    axi_aresetn = bus_reset_left == 0;
    if (bus_reset_left > 0) bus_reset_left--;
    drive_adc();
    drive_ready();
    scan_in = 8'(word(S_BEATS));
  endtask

  // Writes and reads that nothing in the plan waits for
  function automatic write_op_t junk_write();
    write_op_t op;
    logic [7:0] low_byte;
    int kind;
    op = '0;
    op.kind = W_JUNK;
    op.strobe = 4'hF;
    op.data = word(S_BUS);
    kind = below(S_BUS, 100);
    if (kind < 20) begin
      op.address = 8'(START_INC + 4 * between(S_BUS, 0, 9));
      if (op.address == NUM_STEPS || op.address == DWELL_REG || op.address == SETTLE_REG) op.address = AMPLITUDE;
      op.strobe = 4'(below(S_BUS, 16));
    end else if (kind < 35) begin
      // Range checked registers, refused outside their range
      op.address = 8'(NUM_STEPS + 4 * below(S_BUS, 3));
      case (below(S_BUS, 4))
        0: op.data = 0;
        1: op.data = op.address == NUM_STEPS ? 32'd4097 : op.address == DWELL_REG ? 32'd257 : 32'd256;
        2: op.data = word(S_BUS) | 32'h00001100;
        default: op.data = 32'(between(S_BUS, op.address == SETTLE_REG ? 0 : 1, 3));
      endcase
    end else if (kind < 50) begin
      // Partial strobes: an upper byte is either zero or large enough to be refused
      op.address = 8'(NUM_STEPS + 4 * below(S_BUS, 3));
      op.strobe = 4'(below(S_BUS, 16));
      low_byte = 8'(between(S_BUS, op.address == SETTLE_REG ? 0 : 1, 3));
      op.data = {chance(S_BUS, 1, 2) ? 8'h00 : 8'(between(S_BUS, 17, 255)),
                 chance(S_BUS, 1, 2) ? 8'h00 : 8'(between(S_BUS, 17, 255)),
                 chance(S_BUS, 1, 2) ? 8'h00 : 8'(between(S_BUS, 17, 255)),
                 chance(S_BUS, 1, 8) ? 8'h00 : low_byte};
    end else if (kind < 65) begin
      case (below(S_BUS, 5))
        0: op.address = STATUS;
        1: op.address = ERRORS;
        2: op.address = STEP;
        3: op.address = ID;
        default: op.address = REVISION;
      endcase
    end else if (kind < 80) begin
      op.address = 8'(between(S_BUS, 17, 63) * 4);
    end else if (kind < 90) begin
      op.address = CTRL;
      op.data = chance(S_BUS, 1, 2) ? 32'd3 : word(S_BUS) | 32'd3;
    end else if (kind < 97) begin
      op.address = CTRL;
      op.strobe = 4'(below(S_BUS, 8) * 2);
    end else if (kind < 99) begin
      op.address = CTRL;
      op.data = 32'd2;
      op.kind = W_ABORT;
    end else begin
      op.address = CTRL;
      op.data = 32'd1;
      op.kind = W_START;
    end
    op.address[1:0] = 2'(below(S_BUS, 4));
    return op;
  endfunction

  function automatic logic [7:0] junk_read();
    int index;
    index = below(S_BUS, REGISTERS + 2);
    if (index >= REGISTERS) return 8'(between(S_BUS, 17, 63) * 4 + below(S_BUS, 4));
    return 8'(index * 4 + below(S_BUS, 4));
  endfunction

  // Bus inputs of the next bus edge, from the answers of revision A1
  task automatic drive_bus();
    int index;
    if (!axi_aresetn) begin
      if (write_phase != 0) writes_abandoned++;
      if (read_phase != 0) reads_abandoned++;
      write_phase = 0;
      read_phase = 0;
      write_taken = 1'b0;
      response_taken = 1'b0;
      read_taken = 1'b0;
      data_taken = 1'b0;
      bus_quiet = between(S_BUS, 1, 4);
    end else if (bus_quiet > 0) begin
      bus_quiet--;
    end else begin
      // Write channel
      if (write_phase == 1 && write_taken) begin
        write_phase = 2;
        write_age = 0;
      end else if (write_phase == 2 && response_taken) begin
        if (response_seen == 2'b00) begin
          writes_okay++;
        end else begin
          writes_error++;
          if (write_op.kind == W_START) starts_refused++;
        end
        write_phase = 0;
        write_gap = -1;
      end
      if (write_phase == 0) begin
        if (write_gap < 0 && write_queue.size() > 0) write_gap = int'(write_queue[0].gap);
        if (write_queue.size() > 0 && write_gap == 0) begin
          write_op = write_queue.pop_front();
          write_gap = -1;
          write_phase = 1;
        end else if (write_queue.size() > 0) begin
          write_gap--;
        end else if (below(S_BUS, 1000) < junk_per_mille) begin
          write_op = junk_write();
          write_phase = 1;
        end
        if (write_phase == 1) begin
          write_age = 0;
          aw_delay = chance(S_BUS, 1, 2) ? 0 : between(S_BUS, 1, 3);
          w_delay = chance(S_BUS, 1, 2) ? 0 : between(S_BUS, 1, 3);
          b_delay = chance(S_BUS, 1, 2) ? 0 : between(S_BUS, 1, 4);
        end
      end

      // Read channel
      if (read_phase == 1 && read_taken) begin
        read_phase = 2;
        read_age = 0;
      end else if (read_phase == 2 && data_taken) begin
        if (read_response_seen == 2'b00) reads_okay++;
        else reads_error++;
        index = int'(read_address[7:2]);
        reads_of[index < REGISTERS ? index : REGISTERS]++;
        read_phase = 0;
      end
      if (read_phase == 0) begin
        if (chance(S_BUS, 1, 6)) begin
          read_address = junk_read();
          read_phase = 1;
        end
        if (read_phase == 1) begin
          read_age = 0;
          ar_delay = chance(S_BUS, 1, 2) ? 0 : between(S_BUS, 1, 3);
          r_delay = chance(S_BUS, 1, 2) ? 0 : between(S_BUS, 1, 4);
        end
      end
    end

    // Valid is held from its first cycle to its handshake
    s_axi_awvalid = write_phase == 1 && write_age >= aw_delay;
    s_axi_wvalid = write_phase == 1 && write_age >= w_delay;
    s_axi_bready = write_phase == 2 && write_age >= b_delay;
    s_axi_awaddr = s_axi_awvalid ? write_op.address : 8'h00;
    s_axi_awprot = s_axi_awvalid ? 3'(below(S_BUS, 8)) : 3'b000;
    s_axi_wdata = s_axi_wvalid ? write_op.data : 32'h0;
    s_axi_wstrb = s_axi_wvalid ? write_op.strobe : 4'h0;
    s_axi_arvalid = read_phase == 1 && read_age >= ar_delay;
    s_axi_rready = read_phase == 2 && read_age >= r_delay;
    s_axi_araddr = s_axi_arvalid ? read_address : 8'h00;
    s_axi_arprot = s_axi_arvalid ? 3'(below(S_BUS, 8)) : 3'b000;
    if (write_phase != 0) write_age++;
    if (read_phase != 0) read_age++;

    // Handshakes that the coming edge makes
    write_taken = s_axi_awvalid && s_axi_wvalid && a1_awready;
    response_taken = s_axi_bready && a1_bvalid;
    response_seen = a1_bresp;
    read_taken = s_axi_arvalid && a1_arready;
    data_taken = s_axi_rready && a1_rvalid;
    read_response_seen = a1_rresp;
  endtask

  // Plan steps
  task automatic wait_cycles(input int count);
    repeat (count) @(tick_done);
  endtask

  task automatic push_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] kind,
                            input int gap = 0);
    write_op_t op;
    op.gap = 12'(gap);
    op.kind = kind;
    op.strobe = 4'hF;
    op.data = data;
    op.address = address;
    write_queue.push_back(op);
  endtask

  function automatic bit quiet();
    return dut_a1.core_rst_n && dut_a1.axi_rst_n && int'(dut_a1.u_seq.state) == IDLE && !dut_a1.u_axi.busy
           && write_queue.size() == 0 && write_phase == 0 && core_reset_left == 0 && bus_reset_left == 0;
  endfunction

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (!quiet() && waited < WAIT_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      waits_expired++;
      $display("lp_equiv: cycle %0d: the block is still busy after %0d cycles", cycle, WAIT_LIMIT);
    end
  endtask

  task automatic wait_state(input logic [2:0] state, output bit reached);
    int waited;
    waited = 0;
    while (dut_a1.u_seq.state != state && waited < WAIT_LIMIT / 4) begin
      wait_cycles(1);
      waited++;
    end
    reached = dut_a1.u_seq.state == state;
  endtask

  // Program a short sweep: a few steps, settle and dwell of 0 to 3 and 1 to 3 turns
  task automatic program_sweep(input bit settle_needed);
    logic [31:0] start_inc;
    start_inc = word(S_PLAN);

    // Odd multiples of 2^23 put every odd bunch on the interpolation's rounding tie
    if (chance(S_PLAN, 1, 6)) start_inc = {start_inc[31:24], 1'b1, 23'd0};
    push_write(START_INC, start_inc, W_CONFIG);
    push_write(STEP_INC, chance(S_PLAN, 1, 4) ? 32'd0 : word(S_PLAN), W_CONFIG);
    push_write(NUM_STEPS, 32'(between(S_PLAN, 1, 4)), W_CONFIG);
    push_write(DWELL_REG, 32'(between(S_PLAN, 1, 3)), W_CONFIG);
    push_write(SETTLE_REG, 32'(between(S_PLAN, settle_needed ? 1 : 0, 3)), W_CONFIG);
    push_write(AMPLITUDE, chance(S_PLAN, 1, 8) ? 32'h8000 : word(S_PLAN) & 32'hFFFF, W_CONFIG);
    case (below(S_PLAN, 8))
      0, 1: begin
        push_write(B0, 32'h0004, W_CONFIG);
        push_write(B0 + 4, 32'h0008, W_CONFIG);
        push_write(B0 + 8, 32'h0004, W_CONFIG);
        push_write(B0 + 12, 32'h83F8, W_CONFIG);
        push_write(A2, 32'h3C19, W_CONFIG);
      end
      2: begin
        for (int index = 0; index < 5; index++) begin
          push_write(8'(B0 + 4 * index), word(S_PLAN) & 32'hFFFF, W_CONFIG);
        end
      end
      default: ;
    endcase
  endtask

  task automatic start_sweep(input bit settle_needed);
    program_sweep(settle_needed);
    push_write(CTRL, 32'd1, W_START, between(S_PLAN, 0, 200));
  endtask

  // A sweep, aborted in the target state or run to its end
  task automatic sweep_episode(input int target);
    bit reached;
    int slot;
    wait_idle();
    case (target)
      IDLE: begin
        push_write(CTRL, 32'd2, W_ABORT, between(S_PLAN, 0, 300));
        wait_idle();
        start_sweep(1'b0);
      end
      ARMED: begin
        start_sweep(1'b0);
        push_write(CTRL, 32'd2, W_ABORT, below(S_PLAN, 4) == 0 ? between(S_PLAN, 0, 150) : below(S_PLAN, 8));
      end
      SETTLE, DWELL, DRAIN: begin
        start_sweep(target == SETTLE);
        wait_state(3'(target), reached);
        if (reached) begin
          wait_cycles(below(S_PLAN, target == DRAIN ? 150 : 600));

          // Aim one abort in three at the window before the next marker
          if (target != DRAIN && chance(S_PLAN, 1, 3)) begin
            slot = between(S_PLAN, 412, 426);
            while (int'(dut_a1.u_input.beat_slot) < slot && int'(dut_a1.u_seq.state) == target) wait_cycles(1);
          end
          push_write(CTRL, 32'd2, W_ABORT);
        end
      end
      default: start_sweep(1'b0);
    endcase
    wait_idle();
  endtask

  // A rare longer sweep, so that the high bits of the step, dwell and settle counters toggle
  task automatic long_sweep_episode();
    wait_idle();
    program_sweep(1'b0);
    case (below(S_PLAN, 3))
      0: begin
        push_write(NUM_STEPS, 32'(between(S_PLAN, 5, 40)), W_CONFIG);
        push_write(DWELL_REG, 32'd1, W_CONFIG);
      end
      1: begin
        push_write(NUM_STEPS, 32'd1, W_CONFIG);
        push_write(DWELL_REG, chance(S_PLAN, 1, 4) ? 32'd256 : 32'(between(S_PLAN, 4, 64)), W_CONFIG);
      end
      default: begin
        push_write(NUM_STEPS, 32'(between(S_PLAN, 1, 2)), W_CONFIG);
        push_write(SETTLE_REG, 32'(between(S_PLAN, 4, 255)), W_CONFIG);
      end
    endcase
    push_write(CTRL, 32'd1, W_START, between(S_PLAN, 0, 200));
    wait_idle();
  endtask

  // Resets alone and together, at the minimum length or longer, mostly in a sweep
  task automatic reset_episode(input int kind);
    int core_length;
    int bus_length;
    int offset;
    int state;
    int timing;
    int waited;
    wait_idle();
    timing = below(S_PLAN, 4);
    if (timing == 0) begin
      // Meet the start write within a few bus cycles of its handshake
      start_sweep(1'b0);
      while (!(write_phase == 1 && write_op.kind == W_START) && !quiet()) wait_cycles(1);
      wait_cycles(between(S_PLAN, 0, 24));
    end else if (timing == 1) begin
      // Meet a hop, or a marker when no hop comes, in the pipeline behind it
      start_sweep(1'b0);
      waited = 0;
      while (!dut_a1.u_seq.hop && waited < 20000) begin
        wait_cycles(1);
        waited++;
      end
      while (!dut_a1.u_input.beat_marker && waited < 40000) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(between(S_PLAN, 0, 14));
    end else if (chance(S_PLAN, 2, 3)) begin
      start_sweep(1'b0);
      wait_cycles(between(S_PLAN, 0, 8000));
    end else begin
      wait_cycles(between(S_PLAN, 0, 2000));
    end
    core_length = chance(S_PLAN, 1, 2) ? CORE_RESET_MIN : between(S_PLAN, CORE_RESET_MIN + 1, 400);
    bus_length = chance(S_PLAN, 1, 2) ? BUS_RESET_MIN : between(S_PLAN, BUS_RESET_MIN + 1, 400);
    offset = between(S_PLAN, 1, 12);
    state = int'(dut_a1.u_seq.state);
    if (state <= DRAIN) resets_in[state]++;
    if (turn_slot > 0 && turn_slot < SLOTS) resets_mid_turn++;
    case (kind)
      0: begin
        core_reset_left = core_length;
        resets_core++;
        if (core_length == CORE_RESET_MIN) resets_minimum++;
      end
      1: begin
        bus_reset_left = bus_length;
        resets_bus++;
        if (bus_length == BUS_RESET_MIN) resets_minimum++;
      end
      2: begin
        core_reset_left = core_length;
        bus_reset_left = bus_length;
        resets_both++;
        if (core_length == CORE_RESET_MIN && bus_length == BUS_RESET_MIN) resets_minimum++;
      end
      3: begin
        core_reset_left = core_length;
        wait_cycles(offset);
        bus_reset_left = bus_length;
        resets_both++;
      end
      default: begin
        bus_reset_left = bus_length;
        wait_cycles(offset);
        core_reset_left = core_length;
        resets_both++;
      end
    endcase
    wait_cycles(between(S_PLAN, 20, 3000));
    wait_idle();
  endtask

  // Bus traffic alone, more of it refused
  task automatic traffic_episode();
    junk_per_mille = 150;
    if (chance(S_PLAN, 1, 2)) start_sweep(1'b0);
    wait_cycles(between(S_PLAN, 2000, 20000));
    junk_per_mille = 5;
    wait_idle();
  endtask

  initial begin : plan
    int episode;
    int abort_target;
    int reset_kind;
    abort_target = 0;
    reset_kind = 0;
    wait (compare_on);
    wait_cycles(40);
    forever begin
      episode = below(S_PLAN, 100);
      if (episode < 20) begin
        sweep_episode(-1);
      end else if (episode < 62) begin
        sweep_episode(abort_target);
        abort_target = (abort_target + 1) % 5;
      end else if (episode < 90) begin
        reset_episode(reset_kind);
        reset_kind = (reset_kind + 1) % 5;
      end else if (episode < 97) begin
        traffic_episode();
      end else begin
        long_sweep_episode();
      end
      wait_cycles(below(S_PLAN, 1500));
    end
  end

  task automatic report();
    $display("lp_equiv: %0d cycles compared, %0d beats in %0d turns (%0d back to back, %0d at the ring rate, %0d gapped, %0d sparse, %0d malformed, %0d short in a dwell run)",
             compared, beats, turns, turns_back_to_back, turns_ring, turns_gapped, turns_sparse, turns_malformed, turns_short);
    $display("lp_equiv: %0d sweeps started, %0d M0 markers, %0d hops (%0d with drn_ready low), %0d packets, longest drn_ready stall %0d cycles",
             sweeps, markers_m0, hops, hops_stalled, packets, ready_low_longest);
    $display("lp_equiv: sweeps of up to %0d steps, dwell %0d turns and settle %0d turns", steps_most, dwell_most, settle_most);
    $display("lp_equiv: aborts seen by the core in IDLE %0d, ARMED %0d, SETTLE %0d, DWELL %0d, DRAIN %0d, %0d taking effect, %0d by a bus reset",
             aborts_in[0], aborts_in[1], aborts_in[2], aborts_in[3], aborts_in[4], aborts_taken, bus_reset_aborts);
    $display("lp_equiv: resets core alone %0d, bus alone %0d, both %0d, %0d at the minimum length, %0d mid-turn, by state %0d %0d %0d %0d %0d",
             resets_core, resets_bus, resets_both, resets_minimum, resets_mid_turn,
             resets_in[0], resets_in[1], resets_in[2], resets_in[3], resets_in[4]);
    $display("lp_equiv: writes %0d OKAY, %0d SLVERR (%0d refused starts), %0d abandoned; reads %0d OKAY, %0d SLVERR, %0d abandoned",
             writes_okay, writes_error, starts_refused, writes_abandoned, reads_okay, reads_error, reads_abandoned);
    $display("lp_equiv: reads of STATUS %0d, ERRORS %0d, STEP %0d, ID %0d, REVISION %0d, unmapped %0d; %0d SRAM collisions, %0d waits expired",
             reads_of[1], reads_of[13], reads_of[14], reads_of[15], reads_of[16], reads_of[REGISTERS],
             btf_sram_check::collisions, waits_expired);
    $display("lp_equiv: accumulating writes of A1 that add to a kept sum, all lanes and both channels: %0d on port B, %0d written, %0d older",
             adds_writing, adds_written, adds_older);
  endtask

  // Every case that the run must reach, else it proves little
  function automatic string shortfall();
    string missing;
    missing = "";
    for (int state = 0; state < 5; state++) begin
      if (aborts_in[state] == 0) missing = {missing, $sformatf(" abort in state %0d,", state)};
    end
    if (hops == 0) missing = {missing, " hop,"};
    if (hops_stalled == 0) missing = {missing, " hop with drn_ready low,"};
    if (packets == 0) missing = {missing, " packet,"};
    if (resets_core == 0) missing = {missing, " core reset alone,"};
    if (resets_bus == 0) missing = {missing, " bus reset alone,"};
    if (resets_both == 0) missing = {missing, " both resets,"};
    if (resets_minimum == 0) missing = {missing, " reset of the minimum length,"};
    if (writes_error == 0) missing = {missing, " refused write,"};
    if (adds_writing == 0) missing = {missing, " add to the sum on port B,"};
    if (adds_written == 0) missing = {missing, " add to the written sum,"};
    if (adds_older == 0) missing = {missing, " add to the older sum,"};
    for (int index = 0; index <= REGISTERS; index++) begin
      if (reads_of[index] == 0) missing = {missing, $sformatf(" read of word %0d,", index)};
    end
    return missing;
  endfunction

  // Main sequence
  initial begin : main
    string missing;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_budget)) cycle_budget = 5000000;
    if (!$value$plusargs("malformed=%d", malformed_rate)) malformed_rate = 20;
    for (int stream = 0; stream < 4; stream++) begin
      rng[stream] = (longint'(seed) * 64'h9E3779B97F4A7C15 + longint'(stream) * 64'hD1B54A32D192ED03 + 64'hD1B54A32D192ED03) | 64'd1;
      repeat (8) void'(draw(stream));
    end
    for (int bunch = 0; bunch < BUCKETS; bunch++) pattern[bunch] = 16'(between(S_BEATS, -6000, 6000));
    $display("lp_equiv: seed %0d, %0d cycles, %0d malformed turns per 1000", seed, cycle_budget, malformed_rate);

    cycle = 0;
    compare_on = 1'b0;
    mismatches = 0;
    collisions_seen = btf_sram_check::collisions;
    turn_lines = 0;
    ready_left = 0;
    stall_until = 0;
    junk_per_mille = 5;
    write_phase = 0;
    write_gap = -1;
    read_phase = 0;
    bus_quiet = 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;

    // Release both resets first, so that the synchronized resets fall and reach the flops behind clock gates
    core_reset_left = 0;
    bus_reset_left = 0;
    drive_core();
    drive_bus();
    forever begin
      @(negedge clk);
      cycle++;
      if (cycle == 5) begin
        core_reset_left = 20;
        bus_reset_left = 20;
      end

      // Compare from the edge at which the power-up reset takes effect
      if (cycle == 8) compare_on = 1'b1;
      if (compare_on) begin
        compare_outputs();
        observe();
      end
      drive_core();
      if (!axi_aclk) drive_bus();
      -> tick_done;
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("lp_equiv: cycle %0d of %0d, %0d turns, %0d sweeps, %0d hops, %0d packets, %0d aborts, %0d resets, %0d mismatches",
                 cycle, cycle_budget, turns, sweeps, hops, packets,
                 aborts_in[0] + aborts_in[1] + aborts_in[2] + aborts_in[3] + aborts_in[4],
                 resets_core + resets_bus + resets_both, mismatches);
        $fflush();
      end
      if (cycle >= cycle_budget) break;
    end

    report();
    missing = shortfall();
    if (missing != "") begin
      $display("LP-EQUIV FAIL seed %0d: the run missed:%s", seed, missing.substr(0, missing.len() - 2));
      $fflush();
      $fatal(1, "lp_equiv: stimulus too short");
    end
    $display("LP-EQUIV PASS seed %0d: %0d cycles compared, %0d hops, %0d aborts, %0d resets", seed, compared, hops,
             aborts_in[0] + aborts_in[1] + aborts_in[2] + aborts_in[3] + aborts_in[4], resets_core + resets_bus + resets_both);
    $fflush();
    $finish;
  end

endmodule
