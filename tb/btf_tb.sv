// Gislaved-BTF testbench

`timescale 1ns/1ps

module btf_tb;

  // The four-lane derivative btf_4l sets LANES inside its own top
`ifdef BTF_4L
  localparam int LANES = 4;
  localparam int SLOTS = 320;
`else
  localparam int LANES = 3;
  localparam int SLOTS = 427;
`endif
  localparam int PACKET_BEATS = SLOTS + 1;
  localparam int CONTROL_DEPTH = 131072;
  localparam int BEAT_DEPTH = 65536;
  localparam int PACKET_DEPTH = 8192;
  localparam int PACKET_LIMIT = 32;
  localparam int OP_DEPTH = 1024;
  localparam int ERROR_LIMIT = 30;

  // Register words by address bits 7:2
  localparam logic [5:0] W_ERRORS = 6'h0D;
  localparam logic [5:0] W_ID = 6'h0F;
  localparam logic [5:0] W_REVISION = 6'h10;

  // Control word of one clk cycle
  localparam int C_RST_N = 0;
  localparam int C_ARESETN = 1;
  localparam int C_VALID = 2;
  localparam int C_TURN = 3;
  localparam int C_READY = 4;
  localparam int C_EXC_VALID = 5;
  localparam int C_EXCITED = 6;
  localparam int C_CORE_FREE = 7;
  localparam int C_CORE_QUIET = 8;
  localparam int C_BUS_FREE = 9;
  localparam int C_TAKEN = 10;

  // Ports
  logic clk;
  logic rst_n;
  logic axi_aclk;
  logic axi_aresetn;
  logic adc_valid;
  logic adc_turn;
  logic [16*LANES-1:0] adc_data;
  logic exc_valid;
  logic [16*LANES-1:0] exc_data;
  logic drn_valid;
  logic drn_last;
  logic [255:0] drn_data;
  logic drn_ready;
  logic [7:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [7:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

`ifdef BTF_4L
  btf_4l dut (
`else
  btf dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .adc_valid(adc_valid),
    .adc_turn(adc_turn),
    .adc_data(adc_data),
    .exc_valid(exc_valid),
    .exc_data(exc_data),
    .drn_valid(drn_valid),
    .drn_last(drn_last),
    .drn_data(drn_data),
    .drn_ready(drn_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [11:0] control [CONTROL_DEPTH];
  logic [32*LANES-1:0] beats [BEAT_DEPTH];
  logic [259:0] packet_beats [PACKET_DEPTH];
  logic [79:0] packet_info [PACKET_LIMIT];
  logic [95:0] write_ops [OP_DEPTH];
  logic [159:0] read_ops [OP_DEPTH];
  logic [31:0] params [9];

  string test;
  string folder;
  int vector_file;
  int revision;
  real period_ns;
  int lines;
  int beat_wrap;
  int packet_count;
  int write_count;
  int read_count;
  bit print_rate;
  bit clocks_on;

  int line;
  int errors;
  int beat_count;
  int taken_count;
  int beat_of_line [16];
  logic [16*LANES-1:0] last_samples;

  // SRAM collisions, judged once the first core reset is released
  bit core_reset_seen;
  int collisions_seen;

  // excitation latency, measured port to port
  int pending_beats [$];
  int latency_min;
  int latency_max;

  // drain link
  int packet_index;
  int packet_base;
  int beat_in_packet;
  bit in_packet;
  int header_line;
  bit holding;
  logic [255:0] held_data;
  logic held_last;
  int drain_gaps;
`ifdef BTF_4L
  logic [255:0] seen_high;
  logic [255:0] seen_low;
`endif

  // write channel
  int write_index;
  bit write_active;
  int write_free;
  int write_address_line;
  int write_data_line;
  int write_take;
  int write_ready_line;
  int write_done;

  // read channel
  int read_index;
  bit read_active;
  int read_free;
  int read_take;
  int read_ready_line;
  int read_done;

  task automatic mismatch(input string what);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("btf_tb: MISMATCH at line %0d (%0.3f ns): %s", line, $realtime, what);
    end
    if (errors == ERROR_LIMIT) begin
      $display("btf_tb: stopping after %0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // A DUT of another size is stopped at once: a port of another width is only
  // extended or cut at the connection, which Verilator reports as a warning.
  task automatic size_mismatch(input string what);
    $display("btf_tb: MISMATCH at line %0d: %s, but the bench and its vectors are built for LANES %0d and SLOTS %0d (adc_data and exc_data %0d bits)",
             line, what, LANES, SLOTS, 16 * LANES);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [11:0] control_at(input int index);
    if (index < 0 || index >= lines) begin
      return 12'h003;
    end
    return control[index];
  endfunction

  // Clocks, rising edges aligned
  initial begin
    clk = 1'b0;
    axi_aclk = 1'b0;
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Core inputs of one line
  task automatic drive_core(input int index);
    logic [11:0] word;
    word = control_at(index);
    rst_n = word[C_RST_N];
    if (!word[C_RST_N]) begin
      core_reset_seen = 1'b1;
    end else if (core_reset_seen) begin
      btf_sram_check::enabled = 1'b1;
    end
    adc_valid = word[C_VALID];
    adc_turn = word[C_TURN];
    drn_ready = word[C_READY];
    if (word[C_VALID]) begin
      last_samples = beats[beat_count % beat_wrap][16*LANES-1:0];
      adc_data = last_samples;
      beat_of_line[index % 16] = beat_count;
      beat_count++;
      if (word[C_TAKEN]) begin
        pending_beats.push_back(index);
        taken_count++;
      end
    end else begin
      adc_data = ~last_samples;
    end
  endtask

  // Excitation and drain checks of one line
  task automatic check_core(input int index);
    logic [11:0] word;
    logic [16*LANES-1:0] expected;
    logic [259:0] beat;
    logic [79:0] info;
    int hop;
    int latency;
    word = control_at(index);
    if (word[C_CORE_FREE]) begin
      holding = 1'b0;
      return;
    end

    // excitation, cycle-exact
    expected = '0;
    if (word[C_EXC_VALID] && word[C_EXCITED]) begin
      expected = beats[beat_of_line[(index - 8) % 16] % beat_wrap][32*LANES-1:16*LANES];
    end
    if (exc_valid !== word[C_EXC_VALID]) begin
      mismatch($sformatf("exc_valid expected %0d got %0d", word[C_EXC_VALID], exc_valid));
    end
    if (exc_data !== expected) begin
      mismatch($sformatf("exc_data expected %h got %h", expected, exc_data));
    end
    if (exc_valid === 1'b1) begin
      if (pending_beats.size() == 0) begin
        mismatch("exc_valid without a beat");
      end else begin
        latency = index - pending_beats.pop_front();
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end

    // packets cut by a core reset
    if (word[C_CORE_QUIET]) begin
      holding = 1'b0;
      while (packet_index < packet_count && packet_info[packet_index][0] && int'(packet_info[packet_index][79:56]) < index) begin
        $display("btf_tb: line %0d: packet %0d cut by the core reset after %0d beats", index, packet_index, beat_in_packet);
        packet_index++;
        packet_base += PACKET_BEATS;
        beat_in_packet = 0;
        in_packet = 1'b0;
      end
      if (in_packet) begin
        mismatch("a packet that should complete was cut");
        in_packet = 1'b0;
      end
      if (drn_valid !== 1'b0) begin
        mismatch("drn_valid high while the core is in reset");
      end
    end

    // header within 32 cycles of its hop
    if (!in_packet && packet_index < packet_count && !packet_info[packet_index][0]) begin
      hop = int'(packet_info[packet_index][79:56]);
      if (index == hop + 33) begin
        mismatch($sformatf("no header within 32 cycles of the hop marker at line %0d", hop));
      end
    end

    if (drn_valid !== 1'b1) begin
      if (drn_valid !== 1'b0) mismatch("drn_valid unknown");
      if (drn_data !== '0) mismatch($sformatf("drn_data %h while drn_valid is low", drn_data));
      if (drn_last !== 1'b0) mismatch("drn_last high while drn_valid is low");
      if (holding) mismatch("drn_valid dropped before the beat was accepted");
      if (in_packet && word[C_READY]) begin
        drain_gaps++;
        mismatch($sformatf("no beat in a cycle with drn_ready high (packet %0d beat %0d)", packet_index, beat_in_packet));
      end
      holding = 1'b0;
      return;
    end

    if (holding && (drn_data !== held_data || drn_last !== held_last)) begin
      mismatch("drn_data or drn_last changed before the beat was accepted");
    end
    if (packet_index >= packet_count) begin
      mismatch("drn_valid with no packet expected");
      holding = 1'b0;
      return;
    end
    info = packet_info[packet_index];
    hop = int'(info[79:56]);
    if (!in_packet) begin
      if (drn_data[87:80] !== 8'(LANES) || drn_data[79:64] !== 16'(SLOTS)) begin
        size_mismatch($sformatf("a packet header gives LANES %0d and SLOTS %0d", drn_data[87:80], drn_data[79:64]));
      end

      // The header carries flag bits 2:0 alone on every revision
      a_header: assert (drn_data[255:91] === '0)
        else mismatch($sformatf("packet %0d header has %h above the flags", packet_index, drn_data[255:91]));
      in_packet = 1'b1;
      header_line = index;
      if (index < hop + 1 || index > hop + 32) begin
        mismatch($sformatf("header of packet %0d at line %0d, hop marker at line %0d", packet_index, index, hop));
      end
    end
    beat = packet_beats[packet_base + beat_in_packet];
    if (beat[256] && drn_data !== beat[255:0]) begin
      mismatch($sformatf("packet %0d beat %0d expected %h got %h", packet_index, beat_in_packet, beat[255:0], drn_data));
    end
`ifdef BTF_4L
    if (beat[256] && beat_in_packet > 0) begin
      seen_high |= drn_data;
      seen_low |= ~drn_data;
    end
`endif
    if (drn_last !== (beat_in_packet == SLOTS)) begin
      mismatch($sformatf("packet %0d beat %0d has drn_last %0d", packet_index, beat_in_packet, drn_last));
    end
    holding = !word[C_READY];
    held_data = drn_data;
    held_last = drn_last;
    if (!word[C_READY]) return;

    beat_in_packet++;
    if (beat_in_packet == PACKET_BEATS) begin
      if (index < int'(info[55:32]) || index > int'(info[31:8])) begin
        mismatch($sformatf("drn_last of packet %0d accepted at line %0d, outside lines %0d to %0d", packet_index, index, info[55:32], info[31:8]));
      end
      if (info[1] && index > hop + SLOTS + 40) begin
        mismatch($sformatf("drn_last of packet %0d accepted %0d cycles after its hop with drn_ready high", packet_index, index - hop));
      end
      $display("btf_tb: line %0d: packet %0d complete, hop at %0d, header at %0d, %0d beats in %0d cycles",
               index, packet_index, hop, header_line, PACKET_BEATS, index - header_line + 1);
      packet_index++;
      packet_base += PACKET_BEATS;
      beat_in_packet = 0;
      in_packet = 1'b0;
    end
  endtask

  // Write channel, one bus cycle
  task automatic bus_write(input int index);
    logic [11:0] word;
    logic [95:0] op;
    int issue;
    bit expect_ready;
    bit expect_response;
    word = control_at(index);
    op = write_ops[write_index < write_count ? write_index : 0];
    issue = int'(op[95:72]);
    issue += issue & 1;

    if (!word[C_ARESETN]) begin
      if (write_active || (write_index < write_count && index >= issue && index >= write_free)) begin
        $display("btf_tb: line %0d: write %0d abandoned by the bus reset", index, write_index);
        write_index++;
      end
      write_active = 1'b0;
      write_free = index + 2;
    end else if (!write_active && write_index < write_count && index >= issue && index >= write_free) begin
      write_active = 1'b1;
      write_address_line = index + 2 * int'(op[27:24]);
      write_data_line = index + 2 * int'(op[23:20]);
      write_take = write_address_line > write_data_line ? write_address_line : write_data_line;
      write_ready_line = write_take + 2 + 2 * int'(op[19:16]);
      write_done = write_take + 4 > write_ready_line ? write_take + 4 : write_ready_line;
    end

    // responses, checked in every bus cycle
    expect_ready = write_active && index == write_take + 2;
    expect_response = write_active && index >= write_take + 4 && index <= write_done;
    if (!word[C_BUS_FREE]) begin
      if (s_axi_awready !== expect_ready) mismatch($sformatf("awready %0d, expected %0d (write %0d)", s_axi_awready, expect_ready, write_index));
      if (s_axi_wready !== expect_ready) mismatch($sformatf("wready %0d, expected %0d (write %0d)", s_axi_wready, expect_ready, write_index));
      if (s_axi_bvalid !== expect_response) mismatch($sformatf("bvalid %0d, expected %0d (write %0d)", s_axi_bvalid, expect_response, write_index));
      if (!expect_response && s_axi_bresp !== 2'b00) mismatch($sformatf("bresp %0d while bvalid is low", s_axi_bresp));
      if (expect_response && !op[8] && s_axi_bresp !== op[15:14] && !(op[9] && s_axi_bresp === op[13:12])) begin
        mismatch($sformatf("write %0d to 0x%02h: bresp %0d, expected %0d", write_index, op[71:64], s_axi_bresp, op[15:14]));
      end
    end

    // master outputs for this bus cycle
    s_axi_awvalid = write_active && index >= write_address_line && index <= write_take + 2;
    s_axi_wvalid = write_active && index >= write_data_line && index <= write_take + 2;
    s_axi_awaddr = s_axi_awvalid ? op[71:64] : 8'h00;
    s_axi_awprot = s_axi_awvalid ? 3'b010 : 3'b000;
    s_axi_wdata = s_axi_wvalid ? op[63:32] : 32'h0;
    s_axi_wstrb = s_axi_wvalid ? op[31:28] : 4'h0;
    s_axi_bready = write_active && index >= write_ready_line && index <= write_done;
    if (write_active && index == write_done) begin
      write_active = 1'b0;
      write_free = write_done + 2;
      write_index++;
    end
  endtask

  // Read channel, one bus cycle
  task automatic bus_read(input int index);
    logic [11:0] word;
    logic [159:0] op;
    int issue;
    bit expect_ready;
    bit expect_response;
    bit first_matches;
    bit second_matches;
    word = control_at(index);
    op = read_ops[read_index < read_count ? read_index : 0];
    issue = int'(op[159:136]);
    issue += issue & 1;

    if (!word[C_ARESETN]) begin
      if (read_active || (read_index < read_count && index >= issue && index >= read_free)) begin
        $display("btf_tb: line %0d: read %0d abandoned by the bus reset", index, read_index);
        read_index++;
      end
      read_active = 1'b0;
      read_free = index + 2;
    end else if (!read_active && read_index < read_count && index >= issue && index >= read_free) begin
      read_active = 1'b1;
      read_take = index + 2 * int'(op[127:124]);
      read_ready_line = read_take + 2 + 2 * int'(op[123:120]);
      read_done = read_take + 4 > read_ready_line ? read_take + 4 : read_ready_line;
    end

    expect_ready = read_active && index == read_take + 2;
    expect_response = read_active && index >= read_take + 4 && index <= read_done;
    if (!word[C_BUS_FREE]) begin
      if (s_axi_arready !== expect_ready) mismatch($sformatf("arready %0d, expected %0d (read %0d)", s_axi_arready, expect_ready, read_index));
      if (s_axi_rvalid !== expect_response) mismatch($sformatf("rvalid %0d, expected %0d (read %0d)", s_axi_rvalid, expect_response, read_index));
      if (!expect_response && (s_axi_rresp !== 2'b00 || s_axi_rdata !== 32'h0)) begin
        mismatch($sformatf("rresp %0d rdata %h while rvalid is low", s_axi_rresp, s_axi_rdata));
      end
      if (expect_response && op[135:130] == W_ID && s_axi_rvalid === 1'b1 && s_axi_rdata[7:0] !== 8'(LANES)) begin
        size_mismatch($sformatf("the ID register gives LANES %0d", s_axi_rdata[7:0]));
      end

      // REVISION answers by revision, and ERRORS has no flag above the revision's own
      if (expect_response && op[135:130] == W_REVISION) begin
        a_revision: assert (revision == 0 ? s_axi_rresp === 2'b10 && s_axi_rdata === 32'h0
                                          : s_axi_rresp === 2'b00 && s_axi_rdata === 32'(revision))
          else mismatch($sformatf("read of REVISION on revision %0d: rresp %0d rdata %h", revision, s_axi_rresp, s_axi_rdata));
      end
      if (expect_response && op[135:130] == W_ERRORS && s_axi_rresp === 2'b00) begin
        a_errors: assert (s_axi_rdata[31:4] === '0 && (revision != 0 || s_axi_rdata[3] === 1'b0))
          else mismatch($sformatf("read of ERRORS on revision %0d: rdata %h", revision, s_axi_rdata));
      end
      if (expect_response && !op[112]) begin
        first_matches = s_axi_rresp === op[119:118] && (s_axi_rdata & op[47:16]) === op[111:80];
        second_matches = op[113] && s_axi_rresp === 2'b00 && (s_axi_rdata & op[47:16]) === op[79:48];
        if (!first_matches && !second_matches) begin
          mismatch($sformatf("read %0d of 0x%02h: rresp %0d rdata %h, expected %0d %h%s", read_index, op[135:128],
                             s_axi_rresp, s_axi_rdata, op[119:118], op[111:80],
                             op[113] ? $sformatf(" or 0 %h", op[79:48]) : ""));
        end
      end
    end

    s_axi_arvalid = read_active && index >= read_take && index <= read_take + 2;
    s_axi_araddr = s_axi_arvalid ? op[135:128] : 8'h00;
    s_axi_arprot = s_axi_arvalid ? 3'b101 : 3'b000;
    s_axi_rready = read_active && index >= read_ready_line && index <= read_done;
    if (read_active && index == read_done) begin
      read_active = 1'b0;
      read_free = read_done + 2;
      read_index++;
    end
  endtask

  // Port A and port B on one word in one cycle, as the SRAM model counts them
  task automatic check_sram();
    if (btf_sram_check::collisions != collisions_seen) begin
      mismatch($sformatf("%0d SRAM collisions, read and write of one word in one cycle",
                         btf_sram_check::collisions - collisions_seen));
      collisions_seen = btf_sram_check::collisions;
    end
  endtask

  task automatic drive_bus_reset(input int index);
    logic [11:0] word;
    word = control_at(index);
    axi_aresetn = word[C_ARESETN];
  endtask

  // Main sequence
  initial begin : main
    real figure;
    clocks_on = 1'b0;
    errors = 0;
    beat_count = 0;
    taken_count = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    packet_index = 0;
    packet_base = 0;
    beat_in_packet = 0;
    in_packet = 1'b0;
    header_line = 0;
    holding = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    drain_gaps = 0;
`ifdef BTF_4L
    seen_high = '0;
    seen_low = '0;
`endif
    write_index = 0;
    write_active = 1'b0;
    write_free = 0;
    read_index = 0;
    read_active = 1'b0;
    read_free = 0;
    last_samples = '0;
    for (int index = 0; index < 16; index++) beat_of_line[index] = 0;

    // Leave the SRAM check off while the state is still unknown
    core_reset_seen = 1'b0;
    collisions_seen = 0;
    btf_sram_check::enabled = 1'b0;

    if (!$value$plusargs("test=%s", test)) begin
      $display("btf_tb: no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;

`ifdef BTF_4L
    // Take the derivative's own vectors, which are written for revision A1 alone
    if (!$value$plusargs("revision=%d", revision)) revision = 1;
    if (revision != 1) begin
      $display("btf_tb: no four-lane vectors for revision %0d", revision);
      $display("BENCH FAIL");
      $finish;
    end
    folder = {"tests/cases/4l/", test};
    $display("btf_tb: btf_4l at revision %0d reads the vectors in %s", revision, folder);
`else
    if (!$value$plusargs("revision=%d", revision)) revision = 0;
    if (revision < 0 || revision > 1) begin
      $display("btf_tb: no vectors for revision %0d", revision);
      $display("BENCH FAIL");
      $finish;
    end

    // Revision A1 has a folder only for a run whose vectors differ from A0's, so take
    // tests/cases/a1/<run> where it exists and the A0 folder tests/cases/<run> otherwise
    folder = {"tests/cases/", test};
    if (revision == 1) begin
      vector_file = $fopen({"tests/cases/a1/", test, "/params.hex"}, "r");
      if (vector_file != 0) begin
        $fclose(vector_file);
        folder = {"tests/cases/a1/", test};
      end
      $display("btf_tb: revision %0d reads the vectors in %s", revision, folder);
    end
`endif

    // Load the vectors of this run
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/control.hex"}, control);
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/packets.hex"}, packet_beats);
    $readmemh({folder, "/packet_info.hex"}, packet_info);
    $readmemh({folder, "/writes.hex"}, write_ops);
    $readmemh({folder, "/reads.hex"}, read_ops);
    lines = int'(params[0]);
    beat_wrap = int'(params[1]);
    packet_count = int'(params[3]);
    write_count = int'(params[4]);
    read_count = int'(params[5]);
    print_rate = params[6][0];
    if (lines <= 0 || lines > CONTROL_DEPTH || beat_wrap <= 0 || beat_wrap > BEAT_DEPTH
        || packet_count > PACKET_LIMIT || write_count > OP_DEPTH || read_count > OP_DEPTH
        || int'(params[7]) != SLOTS || int'(params[8]) != LANES) begin
      $display("btf_tb: vectors in %s missing or out of range", folder);
      $display("BENCH FAIL");
      $finish;
    end
    $display("btf_tb: run %s of revision %0d, %0d cycles, %0d packets, %0d writes, %0d reads, clk %0.3f ns",
             test, revision, lines, packet_count, write_count, read_count, period_ns);

    // Watchdog
    fork
      begin
        #((lines + 4000) * period_ns);
        $display("btf_tb: watchdog expired at line %0d", line);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Static inputs and line 0
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    line = 0;
    drive_core(0);
    drive_bus_reset(0);
    bus_write(0);
    bus_read(0);
    clocks_on = 1'b1;

    // One clk cycle per line, inputs and checks at the falling edge
    for (line = 1; line < lines; line++) begin
      @(negedge clk);
      check_core(line);
      check_sram();
      drive_core(line);
      drive_bus_reset(line);
      if (line % 2 == 0) begin
        bus_write(line);
        bus_read(line);
      end
      if (line % 10000 == 0) begin
        $display("btf_tb: line %0d of %0d, %0d beats, %0d of %0d packets, %0d writes, %0d reads, %0d mismatches",
                 line, lines, beat_count, packet_index, packet_count, write_index, read_index, errors);
      end
    end
    @(negedge clk);
    check_sram();

    // End of run
    if (packet_index != packet_count) mismatch($sformatf("%0d of %0d packets received", packet_index, packet_count));
    if (write_index != write_count) mismatch($sformatf("%0d of %0d writes done", write_index, write_count));
    if (read_index != read_count) mismatch($sformatf("%0d of %0d reads done", read_index, read_count));
    if (pending_beats.size() > 8) mismatch($sformatf("%0d beats without excitation", pending_beats.size()));
    if (latency_max < 0) mismatch("no excitation seen");
    if (latency_min != latency_max) mismatch($sformatf("excitation latency varies from %0d to %0d", latency_min, latency_max));
    $display("FIGURE exc_latency_cycles %0d", latency_max);
`ifdef BTF_4L
    $display("btf_tb: %0d of 256 drn_data bits seen at both levels in data beats", $countones(seen_high & seen_low));
`endif
    if (print_rate) begin
      figure = real'(LANES) * taken_count * 1000.0 / (lines * period_ns);
      $display("FIGURE msps %0.1f", figure);
    end
    $display("btf_tb: run %s done, %0d cycles, %0d beats, %0d packets, %0d mismatches", test, lines, beat_count, packet_index, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
