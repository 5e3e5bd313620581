// AXI4-Lite register file

`default_nettype none

module btf_axi #(
  parameter int LANES = 4
) (
  input  wire logic        clk,
  input  wire logic        rst_n,

  input  wire logic [7:0]  s_axi_awaddr,
  input  wire logic        s_axi_awvalid,
  output logic             s_axi_awready,
  input  wire logic [31:0] s_axi_wdata,
  input  wire logic [3:0]  s_axi_wstrb,
  input  wire logic        s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  wire logic        s_axi_bready,
  input  wire logic [7:0]  s_axi_araddr,
  input  wire logic        s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  wire logic        s_axi_rready,

  // Core status, read without a synchronizer
  input  wire logic [2:0]  core_state,
  input  wire logic [2:0]  core_errors,
  input  wire logic [11:0] core_step,
  input  wire logic        core_in_reset,

  // Requests and configuration to the core
  output logic             start_level,
  output logic             abort_level,
  output logic [31:0]      start_inc,
  output logic [31:0]      step_inc,
  output logic [12:0]      num_steps,
  output logic [8:0]       dwell,
  output logic [7:0]       settle,
  output logic [15:0]      amplitude,
  output logic [15:0]      coef_b0,
  output logic [15:0]      coef_b1,
  output logic [15:0]      coef_b2,
  output logic [15:0]      coef_a1,
  output logic [15:0]      coef_a2
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_START_INC = 6'h02;
  localparam logic [5:0] REG_STEP_INC = 6'h03;
  localparam logic [5:0] REG_NUM_STEPS = 6'h04;
  localparam logic [5:0] REG_DWELL = 6'h05;
  localparam logic [5:0] REG_SETTLE = 6'h06;
  localparam logic [5:0] REG_AMPLITUDE = 6'h07;
  localparam logic [5:0] REG_B0 = 6'h08;
  localparam logic [5:0] REG_B1 = 6'h09;
  localparam logic [5:0] REG_B2 = 6'h0a;
  localparam logic [5:0] REG_A1 = 6'h0b;
  localparam logic [5:0] REG_A2 = 6'h0c;
  localparam logic [5:0] REG_ERRORS = 6'h0d;
  localparam logic [5:0] REG_STEP = 6'h0e;
  localparam logic [5:0] REG_ID = 6'h0f;

  localparam logic [31:0] ID_VALUE = 32'h42544600 | 32'(LANES);

  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_mask;
  logic [31:0] current;
  logic [31:0] merged;
  logic        write_error;
  logic        write_enable;
  logic        start_request;
  logic        abort_request;
  logic        write_handshake;
  logic        read_handshake;

  logic [5:0]  read_index;
  logic [31:0] read_value;
  logic        read_error;

  logic        start_pending;
  logic        busy;

  logic [17:0] status_first;
  logic [17:0] status_seen;
  logic [2:0]  seen_state;
  logic [2:0]  seen_errors;
  logic [11:0] seen_step;

  // Delay the core status by the two stages of the in-reset synchronizer, so
  // that a core reset never reads as idle before it reads as in reset. Like the
  // synchronizer, these flops have no reset.
  always_ff @(posedge clk) begin
    status_first <= {core_state, core_errors, core_step};
    status_seen <= status_first;
  end

  assign seen_state = status_seen[17:15];
  assign seen_errors = status_seen[14:12];
  assign seen_step = status_seen[11:0];

  // Show the core as idle while it is in reset
  assign busy = ~core_in_reset & (start_pending | (seen_state != 3'd0));

  // Merge the write data into the present value under the strobes
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign merged = (current & ~write_mask) | (write_data & write_mask);

  always_comb begin
    case (write_index)
      REG_START_INC: current = start_inc;
      REG_STEP_INC: current = step_inc;
      REG_NUM_STEPS: current = 32'(num_steps);
      REG_DWELL: current = 32'(dwell);
      REG_SETTLE: current = 32'(settle);
      REG_AMPLITUDE: current = 32'(amplitude);
      REG_B0: current = 32'(coef_b0);
      REG_B1: current = 32'(coef_b1);
      REG_B2: current = 32'(coef_b2);
      REG_A1: current = 32'(coef_a1);
      REG_A2: current = 32'(coef_a2);
      default: current = 32'd0;
    endcase
  end

  // Check the write
  always_comb begin
    write_error = 1'b0;
    write_enable = 1'b0;
    start_request = 1'b0;
    abort_request = 1'b0;
    case (write_index)
      REG_CTRL: begin
        if (write_strobe[0]) begin
          if (write_data[0] && write_data[1]) begin
            write_error = 1'b1;
          end else if (write_data[0]) begin
            write_error = busy | core_in_reset;
            start_request = ~(busy | core_in_reset);
          end else begin
            abort_request = write_data[1];
          end
        end
      end
      REG_START_INC, REG_STEP_INC, REG_AMPLITUDE, REG_B0, REG_B1, REG_B2, REG_A1, REG_A2: begin
        write_enable = 1'b1;
      end
      REG_NUM_STEPS: begin
        write_error = (merged == 32'd0) || (merged > 32'd4096);
        write_enable = ~write_error;
      end
      REG_DWELL: begin
        write_error = (merged == 32'd0) || (merged > 32'd256);
        write_enable = ~write_error;
      end
      REG_SETTLE: begin
        write_error = (merged > 32'd255);
        write_enable = ~write_error;
      end
      default: begin
        write_error = 1'b1;
      end
    endcase
  end

  // A master in reset drops its valids while ready is up, and that is no transfer
  assign write_handshake = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_handshake = s_axi_arready & s_axi_arvalid;

  // Take a write and answer it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      write_index <= 6'd0;
      write_data <= 32'd0;
      write_strobe <= 4'd0;
    end else if (s_axi_awready) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= write_handshake;
      s_axi_bresp <= write_handshake && write_error ? SLVERR : OKAY;
    end else if (s_axi_bvalid) begin
      if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        s_axi_bresp <= OKAY;
      end
    end else if (s_axi_awvalid && s_axi_wvalid) begin
      s_axi_awready <= 1'b1;
      s_axi_wready <= 1'b1;
      write_index <= s_axi_awaddr[7:2];
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Update the register file on the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_inc <= 32'd0;
      step_inc <= 32'd0;
      num_steps <= 13'd1;
      dwell <= 9'd1;
      settle <= 8'd0;
      amplitude <= 16'd0;
      coef_b0 <= 16'h0004;
      coef_b1 <= 16'h0008;
      coef_b2 <= 16'h0004;
      coef_a1 <= 16'h83f8;
      coef_a2 <= 16'h3c19;
    end else if (write_handshake && write_enable) begin
      case (write_index)
        REG_START_INC: start_inc <= merged;
        REG_STEP_INC: step_inc <= merged;
        REG_NUM_STEPS: num_steps <= merged[12:0];
        REG_DWELL: dwell <= merged[8:0];
        REG_SETTLE: settle <= merged[7:0];
        REG_AMPLITUDE: amplitude <= merged[15:0];
        REG_B0: coef_b0 <= merged[15:0];
        REG_B1: coef_b1 <= merged[15:0];
        REG_B2: coef_b2 <= merged[15:0];
        REG_A1: coef_a1 <= merged[15:0];
        REG_A2: coef_a2 <= merged[15:0];
        default: ;
      endcase
    end
  end

  // Raise start and abort for one bus cycle, and hold busy until the core shows it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_level <= 1'b0;
      abort_level <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      start_level <= write_handshake & start_request;
      abort_level <= write_handshake & abort_request;
      if (write_handshake && start_request) begin
        start_pending <= 1'b1;
      end else if (core_in_reset || seen_state != 3'd0) begin
        start_pending <= 1'b0;
      end
    end
  end

  // Select the read data
  always_comb begin
    read_error = 1'b0;
    case (read_index)
      REG_CTRL: read_value = 32'd0;
      REG_STATUS: read_value = {25'd0, core_in_reset ? 3'd0 : seen_state, 2'd0, core_in_reset, busy};
      REG_START_INC: read_value = start_inc;
      REG_STEP_INC: read_value = step_inc;
      REG_NUM_STEPS: read_value = 32'(num_steps);
      REG_DWELL: read_value = 32'(dwell);
      REG_SETTLE: read_value = 32'(settle);
      REG_AMPLITUDE: read_value = 32'(amplitude);
      REG_B0: read_value = 32'(coef_b0);
      REG_B1: read_value = 32'(coef_b1);
      REG_B2: read_value = 32'(coef_b2);
      REG_A1: read_value = 32'(coef_a1);
      REG_A2: read_value = 32'(coef_a2);
      REG_ERRORS: read_value = core_in_reset ? 32'd0 : 32'(seen_errors);
      REG_STEP: read_value = core_in_reset ? 32'd0 : 32'(seen_step);
      REG_ID: read_value = ID_VALUE;
      default: begin
        read_value = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  // Take a read and answer it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= OKAY;
      read_index <= 6'd0;
    end else if (s_axi_arready) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= read_handshake;
      s_axi_rdata <= read_handshake ? read_value : 32'd0;
      s_axi_rresp <= read_handshake && read_error ? SLVERR : OKAY;
    end else if (s_axi_rvalid) begin
      if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        s_axi_rdata <= 32'd0;
        s_axi_rresp <= OKAY;
      end
    end else if (s_axi_arvalid) begin
      s_axi_arready <= 1'b1;
      read_index <= s_axi_araddr[7:2];
    end
  end

endmodule

`default_nettype wire
