// Core-to-link FIFO of 16 words of 33 bits with Gray pointers. The link side presents the head in
// the east output register and advances its read pointer only on an accepted word. The link reset
// leaves the read pointer alone. The east output register is cleared at once by the link reset, so
// its accept is first taken into one flop, which the link reset does not clear, and the read
// pointer adds that flop at the next edge. No flop of the pointer samples the clear as it spreads. The core side sees the link reset through a synchronizer, stops
// writing and empties the FIFO by setting its write pointer to the returned read pointer. A core
// side pointer also follows the returned read pointer word by word and finds the end of each
// accepted record from its first word, so the entries need no record flags.
module acs_async_fifo
  import acs_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        link_clk,
  input  logic        link_pointer_rst_n,
  input  logic        link_reset_n,
  input  logic        link_rst_n,

  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        write_first,
  output logic [4:0]  level,
  output logic        link_down,
  output logic        record_accepted,
  output logic        record_accepted_spectra,

  output logic [31:0] east_spec_data,
  output logic        east_spec_valid,
  output logic        east_spec_first,
  input  logic        east_spec_ready
);

  localparam int DEPTH = 16;
  localparam int RECORD_WIDTH = $clog2(2 * WORDS + 1);
  localparam logic [RECORD_WIDTH-1:0] RECORD_WORDS = RECORD_WIDTH'(2 * WORDS);

  logic [DEPTH-1:0][32:0] entry;
  logic [32:0]            accepted_entry;

  logic [4:0]             write_pointer;
  logic [4:0]             write_gray;
  logic [4:0]             read_gray_synced;
  logic [4:0]             read_return;
  logic [4:0]             read_return_next;
  logic [4:0]             accepted_pointer;
  logic                   accepted_first;
  logic                   accepted_reply;
  logic [RECORD_WIDTH-1:0] words_left;
  logic                   link_up;
  logic                   write_taken;

  logic [4:0]             read_pointer;
  logic [4:0]             read_gray;
  logic [4:0]             write_gray_synced;
  logic                   taken;
  logic [4:0]             read_position;
  logic [4:0]             read_position_incremented;
  logic                   accept;
  logic [2:0]             even_row;
  logic [32:0]            even_word;
  logic [32:0]            odd_word;
  logic [32:0]            head_word;
  logic [32:0]            second_word;
  logic                   head_present;
  logic                   second_present;
  logic                   output_valid;
  logic [32:0]            output_word;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Link reset seen in the core domain
  acs_sync u_link_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (link_rst_n),
    .q     (link_up)
  );

  assign link_down = ~link_up;

  // Read pointer returned to the core domain
  acs_sync #(.WIDTH(5)) u_read_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign read_return_next = from_gray(read_gray_synced);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_return <= '0;
    end else begin
      read_return <= read_return_next;
    end
  end

  // Core side write
  assign write_taken = write & link_up;

  // Each entry has its own clock gate, open during reset so that a reset already low when
  // simulation starts still reaches the entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    acs_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      ((write_taken & (write_pointer[3:0] == 4'(e))) | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [32:0] stored;

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stored <= '0;
      end else begin
        stored <= {write_first, write_data};
      end
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (link_down) begin
      write_pointer <= read_return;
      write_gray <= to_gray(read_return);
    end else if (write_taken) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= to_gray(write_pointer + 5'd1);
    end
  end

  // Accepted records. A first word is a reply, which ends at once, or a spectra header, which is
  // followed by 2W data words. A record cut by a link reset is never completed, and the next
  // accepted first word starts over.
  assign accepted_entry = entry[accepted_pointer[3:0]];
  assign accepted_first = accepted_entry[32];
  assign accepted_reply = accepted_entry[31];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accepted_pointer <= '0;
      words_left <= '0;
      record_accepted <= 1'b0;
      record_accepted_spectra <= 1'b0;
    end else begin
      record_accepted <= 1'b0;
      record_accepted_spectra <= 1'b0;
      if (accepted_pointer != read_return) begin
        accepted_pointer <= accepted_pointer + 5'd1;
        if (accepted_first) begin
          words_left <= accepted_reply ? '0 : RECORD_WORDS;
          record_accepted <= accepted_reply;
        end else if (words_left != '0) begin
          words_left <= words_left - 1'b1;
          record_accepted <= words_left == RECORD_WIDTH'(1);
          record_accepted_spectra <= words_left == RECORD_WIDTH'(1);
        end
      end
    end
  end

  assign level = write_pointer - accepted_pointer;

  // Write pointer into the link domain
  acs_sync #(.WIDTH(5)) u_write_gray_sync (
    .clk   (link_clk),
    .rst_n (link_pointer_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Link side read. The read position is the word in the output register, or the next to load when
  // it is empty: the read pointer plus an accept of the previous edge that it has not yet added.
  assign accept = output_valid & east_spec_ready;
  assign read_position = read_pointer + 5'(taken);
  assign read_position_incremented = read_position + 5'd1;

  // The head and the word after it are both read from registers. The output register loads the
  // head when it is empty and the word after it when it is full, which can only happen on an
  // accept, so the ready input drives no read mux. The entries are read as even and odd rows,
  // since the two words are always one of each.
  assign even_row = read_position[0] ? read_position[3:1] + 3'd1 : read_position[3:1];
  assign even_word = entry[{even_row, 1'b0}];
  assign odd_word = entry[{read_position[3:1], 1'b1}];
  assign head_word = read_position[0] ? odd_word : even_word;
  assign second_word = read_position[0] ? even_word : odd_word;
  assign head_present = to_gray(read_position) != write_gray_synced;
  assign second_present = to_gray(read_position_incremented) != write_gray_synced;

  // A link reset that falls in the cycle before an edge clears the accept before that edge, and one
  // that falls at the edge leaves the single flop 'taken' at either value, both of which hold: the
  // word counts as accepted or not. The read pointer and its Gray copy take only flops that the
  // link reset leaves alone.
  always_ff @(posedge link_clk or negedge link_pointer_rst_n) begin
    if (!link_pointer_rst_n) begin
      taken <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      taken <= accept;
      read_pointer <= read_position;
      read_gray <= to_gray(read_position);
    end
  end

  // East output register, cleared at once by either reset
  logic output_rst_n;

  assign output_rst_n = link_reset_n & link_pointer_rst_n;

  always_ff @(posedge link_clk or negedge output_rst_n) begin
    if (!output_rst_n) begin
      output_valid <= 1'b0;
      output_word <= '0;
    end else if (!output_valid || east_spec_ready) begin
      output_valid <= output_valid ? second_present : head_present;
      output_word <= output_valid ? second_word : head_word;
    end
  end

  assign east_spec_valid = output_valid;
  assign east_spec_data = output_word[31:0];
  assign east_spec_first = output_word[32];

endmodule
