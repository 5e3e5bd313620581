// Gislaved-BTF top level

`default_nettype none

module btf #(
  parameter int LANES = 3
) (
  input  wire logic                 clk,
  input  wire logic                 rst_n,
  input  wire logic                 axi_aclk,
  input  wire logic                 axi_aresetn,

  input  wire logic                 adc_valid,
  input  wire logic                 adc_turn,
  input  wire logic [16*LANES-1:0]  adc_data,

  output logic                      exc_valid,
  output logic [16*LANES-1:0]       exc_data,

  output logic                      drn_valid,
  output logic                      drn_last,
  output logic [255:0]              drn_data,
  input  wire logic                 drn_ready,

  input  wire logic [7:0]           s_axi_awaddr,
  input  wire logic [2:0]           s_axi_awprot,
  input  wire logic                 s_axi_awvalid,
  output logic                      s_axi_awready,
  input  wire logic [31:0]          s_axi_wdata,
  input  wire logic [3:0]           s_axi_wstrb,
  input  wire logic                 s_axi_wvalid,
  output logic                      s_axi_wready,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  wire logic                 s_axi_bready,
  input  wire logic [7:0]           s_axi_araddr,
  input  wire logic [2:0]           s_axi_arprot,
  input  wire logic                 s_axi_arvalid,
  output logic                      s_axi_arready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rvalid,
  input  wire logic                 s_axi_rready,

  input  wire logic                 scan_en,
  input  wire logic                 scan_mode,
  input  wire logic [7:0]           scan_in,
  output logic [7:0]                scan_out
);

  localparam int SLOTS = (1280 + LANES - 1) / LANES;

  logic                core_rst_n;
  logic                axi_rst_n;
  logic                bus_out_of_reset;
  logic                bus_in_reset;
  logic                core_out_of_reset;

  logic                beat_valid;
  logic                beat_marker;
  logic [8:0]          beat_slot;
  logic [8:0]          beat_prev_slot;
  logic                beat_counted;
  logic                beat_last;
  logic [16*LANES-1:0] beat_data;

  logic                start_level;
  logic                abort_level;
  logic [31:0]         cfg_start_inc;
  logic [31:0]         cfg_step_inc;
  logic [12:0]         cfg_num_steps;
  logic [8:0]          cfg_dwell;
  logic [7:0]          cfg_settle;
  logic [15:0]         cfg_amplitude;
  logic [15:0]         cfg_b0;
  logic [15:0]         cfg_b1;
  logic [15:0]         cfg_b2;
  logic [15:0]         cfg_a1;
  logic [15:0]         cfg_a2;

  logic                tag_valid;
  logic                tag_marker;
  logic [8:0]          tag_slot;
  logic                tag_last;
  logic [1:0]          tag_mode;
  logic                tag_excite;
  logic                tag_hop;
  logic                tag_m0;
  logic                tag_in_sweep;
  logic [31:0]         beat_base;
  logic [31:0]         phase_inc;
  logic [15:0]         amplitude;
  logic [15:0]         coef_b0;
  logic [15:0]         coef_b1;
  logic [15:0]         coef_b2;
  logic [15:0]         coef_a1;
  logic [15:0]         coef_a2;
  logic [31:0]         hdr_inc;
  logic [11:0]         hdr_step;
  logic [8:0]          hdr_dwell;
  logic [2:0]          hdr_flags;
  logic [2:0]          core_state;
  logic [2:0]          core_errors;
  logic [11:0]         core_step;

  logic [15:0]         drift_level;
  logic                drift_saturated;
  logic                drift_hop_done;

  logic                lane_valid;
  logic [8:0]          lane_slot;
  logic [2*LANES-1:0]  lane_mode;
  logic                lane_hop;
  logic [16*LANES-1:0] lane_sample;
  logic                exc_excite;

  logic [16*LANES-1:0] carrier_sine;
  logic [16*LANES-1:0] carrier_cosine;
  logic [16*LANES-1:0] lane_sine;
  logic [16*LANES-1:0] lane_cosine;
  logic [LANES-1:0]    hop_retired;
  logic                drain_rd_en;
  logic [8:0]          drain_rd_addr;
  logic [32*LANES-1:0] rd_data_i;
  logic [32*LANES-1:0] rd_data_q;
  logic                drain_done;

  // Resets
  btf_reset_sync u_rst_core (
    .clk       (clk),
    .port_n    (rst_n),
    .scan_mode (scan_mode),
    .reset_n   (core_rst_n)
  );

  btf_reset_sync u_rst_axi (
    .clk       (axi_aclk),
    .port_n    (axi_aresetn),
    .scan_mode (scan_mode),
    .reset_n   (axi_rst_n)
  );

  btf_sync u_sync_bus_reset (
    .clk       (clk),
    .level_in  (axi_rst_n),
    .level_out (bus_out_of_reset)
  );

  btf_sync u_sync_core_reset (
    .clk       (axi_aclk),
    .level_in  (core_rst_n),
    .level_out (core_out_of_reset)
  );

  assign bus_in_reset = ~bus_out_of_reset;

  // Bus interface
  btf_axi #(
    .LANES (LANES)
  ) u_axi (
    .clk           (axi_aclk),
    .rst_n         (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_state    (core_state),
    .core_errors   (core_errors),
    .core_step     (core_step),
    .core_in_reset (~core_out_of_reset),
    .start_level   (start_level),
    .abort_level   (abort_level),
    .start_inc     (cfg_start_inc),
    .step_inc      (cfg_step_inc),
    .num_steps     (cfg_num_steps),
    .dwell         (cfg_dwell),
    .settle        (cfg_settle),
    .amplitude     (cfg_amplitude),
    .coef_b0       (cfg_b0),
    .coef_b1       (cfg_b1),
    .coef_b2       (cfg_b2),
    .coef_a1       (cfg_a1),
    .coef_a2       (cfg_a2)
  );

  // Front end
  btf_input #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .adc_valid      (adc_valid),
    .adc_turn       (adc_turn),
    .adc_data       (adc_data),
    .beat_valid     (beat_valid),
    .beat_marker    (beat_marker),
    .beat_slot      (beat_slot),
    .beat_prev_slot (beat_prev_slot),
    .beat_counted   (beat_counted),
    .beat_last      (beat_last),
    .beat_data      (beat_data)
  );

  btf_seq #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_marker     (beat_marker),
    .beat_slot       (beat_slot),
    .beat_prev_slot  (beat_prev_slot),
    .beat_counted    (beat_counted),
    .beat_last       (beat_last),
    .start_level     (start_level),
    .abort_level     (abort_level),
    .bus_in_reset    (bus_in_reset),
    .cfg_start_inc   (cfg_start_inc),
    .cfg_step_inc    (cfg_step_inc),
    .cfg_num_steps   (cfg_num_steps),
    .cfg_dwell       (cfg_dwell),
    .cfg_settle      (cfg_settle),
    .cfg_amplitude   (cfg_amplitude),
    .cfg_b0          (cfg_b0),
    .cfg_b1          (cfg_b1),
    .cfg_b2          (cfg_b2),
    .cfg_a1          (cfg_a1),
    .cfg_a2          (cfg_a2),
    .drift_saturated (drift_saturated),
    .drift_hop_done  (drift_hop_done),
    .drain_done      (drain_done),
    .tag_valid       (tag_valid),
    .tag_marker      (tag_marker),
    .tag_slot        (tag_slot),
    .tag_last        (tag_last),
    .tag_mode        (tag_mode),
    .tag_excite      (tag_excite),
    .tag_hop         (tag_hop),
    .tag_m0          (tag_m0),
    .tag_in_sweep    (tag_in_sweep),
    .beat_base       (beat_base),
    .phase_inc       (phase_inc),
    .amplitude       (amplitude),
    .coef_b0         (coef_b0),
    .coef_b1         (coef_b1),
    .coef_b2         (coef_b2),
    .coef_a1         (coef_a1),
    .coef_a2         (coef_a2),
    .hdr_inc         (hdr_inc),
    .hdr_step        (hdr_step),
    .hdr_dwell       (hdr_dwell),
    .hdr_flags       (hdr_flags),
    .state           (core_state),
    .errors          (core_errors),
    .step            (core_step)
  );

  btf_drift #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_drift (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_marker    (beat_marker),
    .beat_counted   (beat_counted),
    .beat_last      (beat_last),
    .beat_prev_slot (beat_prev_slot),
    .beat_data      (beat_data),
    .tag_m0         (tag_m0),
    .tag_hop        (tag_hop),
    .tag_in_sweep   (tag_in_sweep),
    .coef_b0        (coef_b0),
    .coef_b1        (coef_b1),
    .coef_b2        (coef_b2),
    .coef_a1        (coef_a1),
    .coef_a2        (coef_a2),
    .level          (drift_level),
    .saturated      (drift_saturated),
    .hop_done       (drift_hop_done)
  );

  btf_delay #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_delay (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .beat_data   (beat_data),
    .tag_valid   (tag_valid),
    .tag_marker  (tag_marker),
    .tag_slot    (tag_slot),
    .tag_last    (tag_last),
    .tag_mode    (tag_mode),
    .tag_excite  (tag_excite),
    .tag_hop     (tag_hop),
    .drift_level (drift_level),
    .carrier_sine   (carrier_sine),
    .carrier_cosine (carrier_cosine),
    .lane_valid  (lane_valid),
    .lane_slot   (lane_slot),
    .lane_mode   (lane_mode),
    .lane_hop    (lane_hop),
    .lane_sample (lane_sample),
    .lane_sine   (lane_sine),
    .lane_cosine (lane_cosine),
    .exc_excite  (exc_excite),
    .exc_valid   (exc_valid)
  );

  // Phase and excitation of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane_front
    btf_phase #(
      .LANE (lane)
    ) u_phase (
      .clk       (clk),
      .beat_base (beat_base),
      .phase_inc (phase_inc),
      .sine      (carrier_sine[16*lane +: 16]),
      .cosine    (carrier_cosine[16*lane +: 16])
    );

    btf_exc u_exc (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .amplitude (amplitude),
      .sine      (carrier_sine[16*lane +: 16]),
      .excite    (exc_excite),
      .exc_data  (exc_data[16*lane +: 16])
    );
  end

  // Demodulator and accumulator of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    btf_lane #(
      .LANE  (lane),
      .LANES (LANES),
      .SLOTS (SLOTS)
    ) u_core (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .in_valid      (lane_valid),
      .in_slot       (lane_slot),
      .in_mode       (lane_mode[2*lane +: 2]),
      .in_hop        (lane_hop),
      .in_sample     (lane_sample[16*lane +: 16]),
      .in_cos        (lane_cosine[16*lane +: 16]),
      .in_sin        (lane_sine[16*lane +: 16]),
      .drain_rd_en   (drain_rd_en),
      .drain_rd_addr (drain_rd_addr),
      .rd_data_i     (rd_data_i[32*lane +: 32]),
      .rd_data_q     (rd_data_q[32*lane +: 32]),
      .hop_retired   (hop_retired[lane])
    );
  end

  // Drain
  btf_drain #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_drain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (hop_retired[0]),
    .hdr_inc       (hdr_inc),
    .hdr_step      (hdr_step),
    .hdr_dwell     (hdr_dwell),
    .hdr_flags     (hdr_flags),
    .drain_rd_en   (drain_rd_en),
    .drain_rd_addr (drain_rd_addr),
    .rd_data_i     (rd_data_i),
    .rd_data_q     (rd_data_q),
    .drn_valid     (drn_valid),
    .drn_last      (drn_last),
    .drn_data      (drn_data),
    .drn_ready     (drn_ready),
    .done          (drain_done)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule

`default_nettype wire
