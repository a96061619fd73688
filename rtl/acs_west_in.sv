// West input register, packet split and tags. The word in the input register is edge 0 of the
// pipeline. The start tag and phase of the following word are decoded straight from the port,
// because a start tag or a phase change ends the running frame or window with the word before it.
module acs_west_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] west_sample,
  input  logic        west_valid,
  input  logic [1:0]  west_tag,
  input  logic        west_packet,

  output logic [23:0] word_sample,
  output logic        word_is_sample,
  output logic        word_phase,

  output logic        next_start_tag,
  output logic        next_phase_change,

  output logic        packet_valid,
  output logic        packet_read,
  output logic [3:0]  packet_address,
  output logic [18:0] packet_data
);

  logic [23:0] sample_register;
  logic        valid_register;
  logic        packet_register;
  logic        phase_register;
  logic        phase_held;
  logic        next_is_sample;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_register <= '0;
      valid_register <= 1'b0;
      packet_register <= 1'b0;
      phase_register <= 1'b0;
    end else begin
      sample_register <= west_sample;
      valid_register <= west_valid;
      packet_register <= west_packet;
      phase_register <= west_tag[1];
    end
  end

  assign word_sample = sample_register;
  assign word_is_sample = valid_register & ~packet_register;

  // Chopper phase, held across gaps and packets
  assign word_phase = word_is_sample ? phase_register : phase_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_held <= 1'b0;
    end else begin
      phase_held <= word_phase;
    end
  end

  // Tags of the next word
  assign next_is_sample = west_valid & ~west_packet;
  assign next_start_tag = next_is_sample & west_tag[0];
  assign next_phase_change = next_is_sample & (west_tag[1] ^ word_phase);

  // Packet fields
  assign packet_valid = valid_register & packet_register;
  assign packet_read = sample_register[23];
  assign packet_address = sample_register[22:19];
  assign packet_data = sample_register[18:0];

endmodule
