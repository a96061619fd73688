// Core side of acs_core from the west input to the FIFO write, with the FIFO's link reset
// synchronizer as the original (FORM 0) or as either form of the acs_sync mutant (1 held, 2 loaded at
// every edge). The bands' read-out words and the FIFO's core side outputs are free.
module link_up_group #(
  parameter int FORM = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,
  input  logic [23:0]      west_sample,
  input  logic             west_valid,
  input  logic [1:0]       west_tag,
  input  logic             west_packet,
  input  logic [3:0][31:0] read_word,
  input  logic [4:0]       level,
  input  logic             record_accepted,
  input  logic             record_accepted_spectra,
  output logic             write_taken,
  output logic [32:0]      write_entry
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
  logic [5:0]  link_drops_add;
  logic [18:0] start_length;
  logic [3:0]  start_enable;
  logic [3:0]  staged_enable;
  logic [3:0]  active_enable;
  logic        reply_pop;
  logic        reply_waiting;
  logic [3:0]  reply_address;
  logic [18:0] reply_value;
  logic        full_waiting;
  logic        full_pair;
  logic [3:0]  full_enable;
  logic [15:0] full_sequence;
  logic        full_discarded;
  logic        read_take;
  logic        read_release;
  logic        link_up;
  logic        write;
  logic [31:0] write_data;
  logic        write_first;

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

  acs_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .packet_valid      (packet_valid),
    .packet_read       (packet_read),
    .packet_address    (packet_address),
    .packet_data       (packet_data),
    .integration_start (integration_start),
    .dropped_event     (dropped_event),
    .discarded_event   (discarded_event),
    .link_drops_add    (link_drops_add),
    .start_length      (start_length),
    .start_enable      (start_enable),
    .staged_enable     (staged_enable),
    .active_enable     (active_enable),
    .thresh_i          (),
    .thresh_q          (),
    .reply_pop         (reply_pop),
    .reply_waiting     (reply_waiting),
    .reply_address     (reply_address),
    .reply_value       (reply_value)
  );

  // The count port's enables only keep band clocks on, which this group does not use
  acs_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .next_start_tag    (next_start_tag),
    .next_phase_change (next_phase_change),
    .start_length      (start_length),
    .start_enable      (start_enable),
    .staged_enable     (staged_enable),
    .active_enable     (active_enable),
    .count_enable      ('0),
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
    .full_waiting      (full_waiting),
    .full_pair         (full_pair),
    .full_enable       (full_enable),
    .full_sequence     (full_sequence),
    .full_discarded    (full_discarded),
    .read_take         (read_take),
    .read_release      (read_release)
  );

  // Link reset seen in the core domain
  if (FORM == 1) begin : g_hold
    acs_sync_hold u_link_reset_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (link_rst_n),
      .q     (link_up)
    );
  end else if (FORM == 2) begin : g_follow
    acs_sync_follow u_link_reset_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (link_rst_n),
      .q     (link_up)
    );
  end else begin : g_original
    acs_sync u_link_reset_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (link_rst_n),
      .q     (link_up)
    );
  end

  acs_readout u_readout (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .full_waiting            (full_waiting),
    .full_pair               (full_pair),
    .full_enable             (full_enable),
    .full_sequence           (full_sequence),
    .full_discarded          (full_discarded),
    .read_take               (read_take),
    .read_release            (read_release),
    .reply_waiting           (reply_waiting),
    .reply_address           (reply_address),
    .reply_value             (reply_value),
    .reply_pop               (reply_pop),
    .read_enable             (),
    .read_pair               (),
    .read_address            (),
    .read_word               (read_word),
    .level                   (level),
    .link_down               (~link_up),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .write                   (write),
    .write_data              (write_data),
    .write_first             (write_first),
    .link_drops_add          (link_drops_add)
  );

  // The FIFO takes a write only while its core side sees the link up
  assign write_taken = write & link_up;
  assign write_entry = {write_first, write_data};

endmodule
