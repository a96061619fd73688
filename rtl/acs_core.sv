// Top level of the Cowrie-ACS correlator core
module acs_core
  import acs_pkg::*;
(
  input  logic        core_clk,
  input  logic [23:0] west_sample,
  input  logic        west_valid,
  input  logic [1:0]  west_tag,
  input  logic        west_packet,

  input  logic        link_clk,
  output logic [31:0] east_spec_data,
  output logic        east_spec_valid,
  output logic        east_spec_first,
  input  logic        east_spec_ready,

  output logic [35:0] east_count,
  output logic        east_count_valid,
  output logic        east_count_phase,
  output logic [7:0]  east_count_samples,

  input  logic        core_rst_n,
  // The link reset clears the link synchronizer and is also synchronized into the core domain
  // verilator lint_off SYNCASYNCNET
  input  logic        link_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             core_reset_n;
  logic             link_reset_n;
  logic             link_pointer_reset_n;

  logic [23:0]      word_sample;
  logic             word_is_sample;
  logic             word_phase;
  logic             next_start_tag;
  logic             next_phase_change;
  logic             packet_valid;
  logic             packet_read;
  logic [3:0]       packet_address;
  logic [18:0]      packet_data;

  logic             integration_start;
  logic             dropped_event;
  logic             discarded_event;
  logic [5:0]       link_drops_add;
  logic [18:0]      start_length;
  logic [3:0]       start_enable;
  logic [3:0]       staged_enable;
  logic [3:0]       active_enable;
  logic [3:0][10:0] thresh_i;
  logic [3:0][10:0] thresh_q;
  logic             reply_pop;
  logic             reply_waiting;
  logic [3:0]       reply_address;
  logic [18:0]      reply_value;

  logic             word_start;
  logic             word_frame_end;
  logic             word_drain;
  logic             word_window_end;
  logic             window_report;
  logic             drain_first;
  logic             drain_pair;
  logic [3:0]       clock_on;
  logic [3:0]       count_enable;
  logic             full_waiting;
  logic             full_pair;
  logic [3:0]       full_enable;
  logic [15:0]      full_sequence;
  logic             full_discarded;
  logic             read_take;
  logic             read_release;

  logic [3:0][8:0]  window_count;
  logic [3:0]       read_enable;
  logic             read_pair;
  logic [5:0]       read_address;
  logic [3:0][31:0] read_word;

  logic [4:0]       level;
  logic             link_down;
  logic             record_accepted;
  logic             record_accepted_spectra;
  logic             write;
  logic [31:0]      write_data;
  logic             write_first;

  // Reset synchronizers
  acs_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // Each link-domain synchronizer takes one reset port straight on its asynchronous input. A
  // reset that is formed from both ports ahead of a synchronizer was seen in simulation to fall a
  // scheduling step late, so the two are combined only behind the synchronizers, in the FIFO.
  acs_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_n)
  );

  acs_reset_sync u_link_pointer_reset_sync (
    .clk       (link_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_pointer_reset_n)
  );

  // West input
  acs_west_in u_west_in (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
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

  // Configuration
  acs_config u_config (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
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
    .thresh_i          (thresh_i),
    .thresh_q          (thresh_q),
    .reply_pop         (reply_pop),
    .reply_waiting     (reply_waiting),
    .reply_address     (reply_address),
    .reply_value       (reply_value)
  );

  // Frames, integrations and pairs
  acs_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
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
    .word_start        (word_start),
    .word_frame_end    (word_frame_end),
    .word_drain        (word_drain),
    .word_window_end   (word_window_end),
    .window_report     (window_report),
    .drain_first       (drain_first),
    .drain_pair        (drain_pair),
    .clock_on          (clock_on),
    .full_waiting      (full_waiting),
    .full_pair         (full_pair),
    .full_enable       (full_enable),
    .full_sequence     (full_sequence),
    .full_discarded    (full_discarded),
    .read_take         (read_take),
    .read_release      (read_release)
  );

  // Bands

  acs_band #(
    .BAND (0)
  ) u_band0 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clock_on        (clock_on[0]),
    .word_sample     (word_sample),
    .word_is_sample  (word_is_sample),
    .word_start      (word_start),
    .word_frame_end  (word_frame_end),
    .word_drain      (word_drain),
    .word_window_end (word_window_end),
    .thresh_i        (thresh_i[0]),
    .thresh_q        (thresh_q[0]),
    .drain_first     (drain_first),
    .drain_pair      (drain_pair),
    .window_count    (window_count[0]),
    .read_enable     (read_enable[0]),
    .read_pair       (read_pair),
    .read_address    (read_address),
    .read_word       (read_word[0])
  );

  acs_band #(
    .BAND (1)
  ) u_band1 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clock_on        (clock_on[1]),
    .word_sample     (word_sample),
    .word_is_sample  (word_is_sample),
    .word_start      (word_start),
    .word_frame_end  (word_frame_end),
    .word_drain      (word_drain),
    .word_window_end (word_window_end),
    .thresh_i        (thresh_i[1]),
    .thresh_q        (thresh_q[1]),
    .drain_first     (drain_first),
    .drain_pair      (drain_pair),
    .window_count    (window_count[1]),
    .read_enable     (read_enable[1]),
    .read_pair       (read_pair),
    .read_address    (read_address),
    .read_word       (read_word[1])
  );

  acs_band #(
    .BAND (2)
  ) u_band2 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clock_on        (clock_on[2]),
    .word_sample     (word_sample),
    .word_is_sample  (word_is_sample),
    .word_start      (word_start),
    .word_frame_end  (word_frame_end),
    .word_drain      (word_drain),
    .word_window_end (word_window_end),
    .thresh_i        (thresh_i[2]),
    .thresh_q        (thresh_q[2]),
    .drain_first     (drain_first),
    .drain_pair      (drain_pair),
    .window_count    (window_count[2]),
    .read_enable     (read_enable[2]),
    .read_pair       (read_pair),
    .read_address    (read_address),
    .read_word       (read_word[2])
  );

  acs_band #(
    .BAND (3)
  ) u_band3 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .clock_on        (clock_on[3]),
    .word_sample     (word_sample),
    .word_is_sample  (word_is_sample),
    .word_start      (word_start),
    .word_frame_end  (word_frame_end),
    .word_drain      (word_drain),
    .word_window_end (word_window_end),
    .thresh_i        (thresh_i[3]),
    .thresh_q        (thresh_q[3]),
    .drain_first     (drain_first),
    .drain_pair      (drain_pair),
    .window_count    (window_count[3]),
    .read_enable     (read_enable[3]),
    .read_pair       (read_pair),
    .read_address    (read_address),
    .read_word       (read_word[3])
  );

  // East count port
  acs_count_out u_count_out (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .word_is_sample     (word_is_sample),
    .word_window_end    (word_window_end),
    .window_report      (window_report),
    .word_start         (word_start),
    .word_phase         (word_phase),
    .active_enable      (active_enable),
    .window_count       (window_count),
    .count_enable       (count_enable),
    .east_count         (east_count),
    .east_count_valid   (east_count_valid),
    .east_count_phase   (east_count_phase),
    .east_count_samples (east_count_samples)
  );

  // Read-out
  acs_readout u_readout (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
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
    .read_enable             (read_enable),
    .read_pair               (read_pair),
    .read_address            (read_address),
    .read_word               (read_word),
    .level                   (level),
    .link_down               (link_down),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .write                   (write),
    .write_data              (write_data),
    .write_first             (write_first),
    .link_drops_add          (link_drops_add)
  );

  // Crossing into the link domain
  acs_async_fifo u_fifo (
    .core_clk                (core_clk),
    .core_rst_n              (core_reset_n),
    .scan_en                 (scan_en),
    .link_clk                (link_clk),
    .link_pointer_rst_n      (link_pointer_reset_n),
    .link_reset_n            (link_reset_n),
    .link_rst_n              (link_rst_n),
    .write                   (write),
    .write_data              (write_data),
    .write_first             (write_first),
    .level                   (level),
    .link_down               (link_down),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .east_spec_data          (east_spec_data),
    .east_spec_valid         (east_spec_valid),
    .east_spec_first         (east_spec_first),
    .east_spec_ready         (east_spec_ready)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
