// West input and sequencer from a core reset, every other input free. The DISCARDED event is counted
// in the word of the cutting start tag, which is a sample word, so a clear of DISCARDED can never meet it.
module packet_events (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] west_sample,
  input  logic        west_valid,
  input  logic [1:0]  west_tag,
  input  logic        west_packet,
  input  logic [18:0] start_length,
  input  logic [3:0]  start_enable,
  input  logic [3:0]  staged_enable,
  input  logic [3:0]  active_enable,
  input  logic [3:0]  count_enable,
  input  logic        read_take,
  input  logic        read_release
);

  logic [23:0] word_sample;
  logic        word_is_sample;
  logic        word_phase;
  logic        next_start_tag;
  logic        next_phase_change;
  logic        packet_valid;
  logic        packet_read;
  logic [3:0]  packet_address;
  logic [18:0] packet_data;
  logic        integration_start;
  logic        dropped_event;
  logic        discarded_event;

  acs_west_in u_west_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .west_sample       (west_sample),
    .west_valid        (west_valid),
    .west_tag          (west_tag),
    .west_packet       (west_packet),
    .word_sample       (word_sample),
    .word_is_sample    (word_is_sample),
    .word_phase        (word_phase),
    .next_start_tag    (next_start_tag),
    .next_phase_change (next_phase_change),
    .packet_valid      (packet_valid),
    .packet_read       (packet_read),
    .packet_address    (packet_address),
    .packet_data       (packet_data)
  );

  acs_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .next_start_tag    (next_start_tag),
    .next_phase_change (next_phase_change),
    .start_length      (start_length),
    .start_enable      (start_enable),
    .staged_enable     (staged_enable),
    .active_enable     (active_enable),
    .count_enable      (count_enable),
    .integration_start (integration_start),
    .dropped_event     (dropped_event),
    .discarded_event   (discarded_event),
    .word_start        (),
    .word_frame_end    (),
    .word_drain        (),
    .word_window_end   (),
    .window_report     (),
    .drain_first       (),
    .drain_pair        (),
    .clock_on          (),
    .full_waiting      (),
    .full_pair         (),
    .full_enable       (),
    .full_sequence     (),
    .full_discarded    (),
    .read_take         (read_take),
    .read_release      (read_release)
  );

  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    if (rst_n) begin
      assert (!(discarded_event && !word_is_sample));
    end
  end

endmodule
