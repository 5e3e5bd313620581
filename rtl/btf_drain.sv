// Drain engine

`default_nettype none

module btf_drain #(
  parameter int LANES = 4,
  parameter int SLOTS = (1280 + LANES - 1) / LANES
) (
  input  wire logic                  clk,
  input  wire logic                  rst_n,
  input  wire logic                  scan_en,
  input  wire logic                  start,
  input  wire logic [31:0]           hdr_inc,
  input  wire logic [11:0]           hdr_step,
  input  wire logic [8:0]            hdr_dwell,
  input  wire logic [2:0]            hdr_flags,
  output logic                       drain_rd_en,
  output logic      [8:0]            drain_rd_addr,
  input  wire logic [32*LANES-1:0]   rd_data_i,
  input  wire logic [32*LANES-1:0]   rd_data_q,
  output logic                       drn_valid,
  output logic                       drn_last,
  output logic      [255:0]          drn_data,
  input  wire logic                  drn_ready,
  output logic                       done
);

  localparam int BUCKETS = 1280;
  localparam logic [8:0] LAST_SLOT = 9'(SLOTS - 1);

  // Allow five words between issue and acceptance. The issue sees an acceptance one
  // cycle late through the registered drn_ready, and a read takes four cycles to reach
  // out_data, so five keep one beat per cycle. When drn_ready drops, out_data, the
  // three skid entries and the lanes' rd_data registers hold all five.
  localparam logic [2:0] CREDITS = 3'd5;

  logic         active;
  logic         header_issued;
  logic         reads_done;
  logic [8:0]   read_addr;
  logic [2:0]   outstanding;
  logic         accepted;
  logic         credit_free;
  logic         issue;
  logic         last_accepted;
  logic [1:0]   stage1;
  logic [1:0]   stage2;
  logic         stage1_valid;
  logic         stage2_valid;
  logic         rd_valid;
  logic         rd_header;
  logic         rd_last;
  logic [255:0] header_word;
  logic [255:0] data_word;
  logic [255:0] arrival_word;
  logic [1:0]   skid_count;
  logic [1:0]   skid_head;
  logic [1:0]   skid_tail;
  logic         skid_empty;
  logic         skid_full;
  logic         skid_write;
  logic [2:0]   skid_load;
  logic [2:0]   clk_skid;
  logic [255:0] skid_data;
  logic [255:0] skid_data_1;
  logic [255:0] skid_data_2;
  logic         skid_last;
  logic         skid_last_1;
  logic         skid_last_2;
  logic         out_free;
  logic         push;
  logic         pop;
  logic         source_valid;
  logic         source_last;
  logic [255:0] source_word;
  logic         clk_out;
  logic [255:0] out_data;

  // Issue header and reads while credit lasts
  assign credit_free = (outstanding < CREDITS) | ((outstanding == CREDITS) & accepted);
  assign issue = active & ~reads_done & credit_free;
  assign drain_rd_en = issue & header_issued;
  assign drain_rd_addr = read_addr;
  assign last_accepted = drn_valid & drn_ready & drn_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      header_issued <= 1'b0;
      reads_done <= 1'b0;
      read_addr <= '0;
    end else if (start & ~active) begin
      active <= 1'b1;
      header_issued <= 1'b0;
      reads_done <= 1'b0;
      read_addr <= '0;
    end else begin
      if (issue) begin
        header_issued <= 1'b1;
      end
      if (drain_rd_en) begin
        read_addr <= read_addr + 9'd1;
      end
      if (drain_rd_en & (read_addr == LAST_SLOT)) begin
        reads_done <= 1'b1;
      end
      if (last_accepted) begin
        active <= 1'b0;
      end
    end
  end

  // Register drn_ready and count words not yet accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      outstanding <= '0;
      done <= 1'b0;
    end else begin
      accepted <= drn_valid & drn_ready;
      outstanding <= outstanding + {2'd0, issue} - {2'd0, accepted};
      done <= last_accepted;
    end
  end

  // Follow each word to rd_data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1 <= '0;
      stage2_valid <= 1'b0;
      stage2 <= '0;
    end else begin
      stage1_valid <= issue;
      stage1 <= {~header_issued, header_issued & (read_addr == LAST_SLOT)};
      stage2_valid <= stage1_valid;
      stage2 <= stage1;
    end
  end

  // Leave a word in rd_data while the skid is full. The lanes load rd_data only
  // behind a read, and the credit allows no read until the word has moved on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_header <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      rd_valid <= stage2_valid | (rd_valid & skid_full);
      if (stage2_valid) begin
        rd_header <= stage2[1];
        rd_last <= stage2[0];
      end
    end
  end

  // Build the header beat
  assign header_word = {160'd0,
                        5'd0, hdr_flags,
                        8'(LANES),
                        16'(SLOTS),
                        7'd0, hdr_dwell,
                        4'd0, hdr_step,
                        hdr_inc};

  // Build the data beat, with zero for a lane whose bucket at the last slot lies
  // past the end of the turn (lane 2 at 3 lanes)
  for (genvar l = 0; l < 4; l++) begin : g_lane
    if (l < LANES) begin : g_used
      localparam bit PAST_END = (LANES * (SLOTS - 1) + l >= BUCKETS);
      logic keep;

      assign keep = ~(PAST_END & rd_last);
      assign data_word[64*l +: 32] = keep ? rd_data_i[32*l +: 32] : 32'd0;
      assign data_word[64*l+32 +: 32] = keep ? rd_data_q[32*l +: 32] : 32'd0;
    end else begin : g_unused
      assign data_word[64*l +: 64] = 64'd0;
    end
  end

  assign arrival_word = rd_header ? header_word : data_word;

  // Skid entries
  assign skid_empty = (skid_count == 2'd0);
  assign skid_full = (skid_count == 2'd3);
  assign skid_write = rd_valid & ~skid_full;
  assign out_free = ~drn_valid | drn_ready;
  assign pop = out_free & ~skid_empty;
  assign push = skid_write & ~(out_free & skid_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_head <= '0;
      skid_tail <= '0;
    end else begin
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        skid_head <= (skid_head == 2'd2) ? 2'd0 : skid_head + 2'd1;
      end
      if (push) begin
        skid_tail <= (skid_tail == 2'd2) ? 2'd0 : skid_tail + 2'd1;
      end
    end
  end

  // Write the tail entry whenever a word waits. Only the pointers follow drn_ready,
  // which keeps it off the entry enables.
  for (genvar e = 0; e < 3; e++) begin : g_skid
    assign skid_load[e] = skid_write & (skid_tail == 2'(e));
    btf_clock_gate u_gate (.clk, .en(skid_load[e]), .scan_en, .gclk(clk_skid[e]));
  end

  always_ff @(posedge clk_skid[0] or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= arrival_word;
      skid_last <= rd_last;
    end
  end

  always_ff @(posedge clk_skid[1] or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_1 <= '0;
      skid_last_1 <= 1'b0;
    end else begin
      skid_data_1 <= arrival_word;
      skid_last_1 <= rd_last;
    end
  end

  always_ff @(posedge clk_skid[2] or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_2 <= '0;
      skid_last_2 <= 1'b0;
    end else begin
      skid_data_2 <= arrival_word;
      skid_last_2 <= rd_last;
    end
  end

  // Pick the oldest word
  always_comb begin
    source_valid = rd_valid;
    source_last = rd_last;
    source_word = arrival_word;
    if (!skid_empty) begin
      source_valid = 1'b1;
      case (skid_head)
        2'd0: begin
          source_word = skid_data;
          source_last = skid_last;
        end
        2'd1: begin
          source_word = skid_data_1;
          source_last = skid_last_1;
        end
        default: begin
          source_word = skid_data_2;
          source_last = skid_last_2;
        end
      endcase
    end
  end

  // Load the output register when its beat is taken
  btf_clock_gate u_gate_out (.clk, .en(active), .scan_en, .gclk(clk_out));

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      drn_last <= 1'b0;
      out_data <= '0;
    end else if (out_free) begin
      drn_valid <= source_valid;
      drn_last <= source_valid & source_last;
      out_data <= source_valid ? source_word : 256'd0;
    end
  end

  assign drn_data = out_data;

endmodule

`default_nettype wire
