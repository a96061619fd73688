// The read-out and its seed 7 mutant 96 from the same core reset, with the same free inputs. Every
// output but read_pair is equal in every cycle, and read_pair is equal whenever a read enable is set.
module readout_pair (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             full_waiting,
  input  logic             full_pair,
  input  logic [3:0]       full_enable,
  input  logic [15:0]      full_sequence,
  input  logic             full_discarded,
  input  logic             reply_waiting,
  input  logic [3:0]       reply_address,
  input  logic [18:0]      reply_value,
  input  logic [3:0][31:0] read_word,
  input  logic [4:0]       level,
  input  logic             link_down,
  input  logic             record_accepted,
  input  logic             record_accepted_spectra
);

  // Outputs of the original
  logic              read_take;
  logic              read_release;
  logic              reply_pop;
  logic [3:0]        read_enable;
  logic              read_pair;
  logic [5:0]        read_address;
  logic              write;
  logic [31:0]       write_data;
  logic              write_first;
  logic [5:0]        link_drops_add;

  // Outputs of the mutant
  logic              mutant_read_take;
  logic              mutant_read_release;
  logic              mutant_reply_pop;
  logic [3:0]        mutant_read_enable;
  logic              mutant_read_pair;
  logic [5:0]        mutant_read_address;
  logic              mutant_write;
  logic [31:0]       mutant_write_data;
  logic              mutant_write_first;
  logic [5:0]        mutant_link_drops_add;

  acs_readout u_original (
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

  acs_readout_mutant u_mutant (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .full_waiting            (full_waiting),
    .full_pair               (full_pair),
    .full_enable             (full_enable),
    .full_sequence           (full_sequence),
    .full_discarded          (full_discarded),
    .read_take               (mutant_read_take),
    .read_release            (mutant_read_release),
    .reply_waiting           (reply_waiting),
    .reply_address           (reply_address),
    .reply_value             (reply_value),
    .reply_pop               (mutant_reply_pop),
    .read_enable             (mutant_read_enable),
    .read_pair               (mutant_read_pair),
    .read_address            (mutant_read_address),
    .read_word               (read_word),
    .level                   (level),
    .link_down               (link_down),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .write                   (mutant_write),
    .write_data              (mutant_write_data),
    .write_first             (mutant_write_first),
    .link_drops_add          (mutant_link_drops_add)
  );

  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end

    // Ports
    assert (mutant_read_take == read_take);
    assert (mutant_read_release == read_release);
    assert (mutant_reply_pop == reply_pop);
    assert (mutant_read_enable == read_enable);
    assert (mutant_read_address == read_address);
    assert (mutant_write == write);
    assert (mutant_write_data == write_data);
    assert (mutant_write_first == write_first);
    assert (mutant_link_drops_add == link_drops_add);
    if (read_enable != '0) begin
      assert (mutant_read_pair == read_pair);
    end

    // Every other register, which makes the miter inductive
    assert (u_mutant.reading == u_original.reading);
    assert (u_mutant.reading_pair == u_original.reading_pair);
    assert (u_mutant.sending_words == u_original.sending_words);
    assert (u_mutant.bands_left == u_original.bands_left);
    assert (u_mutant.band_select == u_original.band_select);
    assert (u_mutant.word_index == u_original.word_index);
    assert (u_mutant.sequence_number == u_original.sequence_number);
    assert (u_mutant.discarded == u_original.discarded);
    assert (u_mutant.in_flight == u_original.in_flight);
    assert (u_mutant.busy == u_original.busy);
    assert (u_mutant.word_arriving == u_original.word_arriving);
    assert (u_mutant.word_select == u_original.word_select);
    assert (u_mutant.open_other == u_original.open_other);
    assert (u_mutant.open_previous == u_original.open_previous);
    assert (u_mutant.open_current == u_original.open_current);
    assert (u_mutant.aborted_records == u_original.aborted_records);
    assert (u_mutant.account_pending == u_original.account_pending);
  end

endmodule
