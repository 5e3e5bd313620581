// Sample input register

`default_nettype none

module btf_input #(
  parameter int LANES = 4,
  parameter int SLOTS = 320
) (
  input  wire logic                  clk,
  input  wire logic                  rst_n,

  input  wire logic                  adc_valid,
  input  wire logic                  adc_turn,
  input  wire logic [16*LANES-1:0]   adc_data,

  output logic                       beat_valid,
  output logic                       beat_marker,
  output logic [8:0]                 beat_slot,
  output logic [8:0]                 beat_prev_slot,
  output logic                       beat_counted,
  output logic                       beat_last,
  output logic [16*LANES-1:0]        beat_data
);

  localparam logic [8:0] SLOT_END = 9'(SLOTS);
  localparam logic [8:0] SLOT_LAST = 9'(SLOTS - 1);
  localparam logic [8:0] SLOT_BEFORE_LAST = 9'(SLOTS - 2);

  // Capture the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_marker <= 1'b0;
    end else begin
      beat_valid <= adc_valid;
      beat_marker <= adc_valid & adc_turn;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= adc_data;
  end

  // Count slots, holding at SLOTS past the end of a turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_slot <= SLOT_END;
      beat_prev_slot <= SLOT_END;
      beat_counted <= 1'b0;
      beat_last <= 1'b0;
    end else if (adc_valid) begin
      beat_prev_slot <= beat_slot;
      if (adc_turn) begin
        beat_slot <= 9'd0;
      end else if (beat_slot != SLOT_END) begin
        beat_slot <= beat_slot + 9'd1;
      end
      beat_counted <= adc_turn | (beat_slot < SLOT_LAST);
      beat_last <= ~adc_turn & (beat_slot == SLOT_BEFORE_LAST);
    end
  end

endmodule

`default_nettype wire
