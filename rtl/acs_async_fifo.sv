// Core-to-link FIFO of 16 words of 33 bits with Gray pointers. The link side presents the head in
// the east output register and advances its read pointer only on an accepted word. The link reset
// leaves the read pointer alone. The core side sees the link reset through a synchronizer, stops
// writing and empties the FIFO by setting its write pointer to the returned read pointer. A core
// side pointer also follows the returned read pointer word by word to report accepted records.
module acs_async_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        link_clk,
  input  logic        link_pointer_rst_n,
  input  logic        link_output_rst_n,
  input  logic        link_rst_n,

  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        write_first,
  input  logic        write_last,
  input  logic        write_spectra,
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

  logic [DEPTH-1:0][32:0] entry;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0]       entry_spectra;

  logic [4:0]             write_pointer;
  logic [4:0]             write_gray;
  logic [4:0]             read_gray_synced;
  logic [4:0]             read_return;
  logic [4:0]             read_return_next;
  logic [4:0]             accepted_pointer;
  logic                   link_up;
  logic                   write_taken;

  logic [4:0]             read_pointer;
  logic [4:0]             read_gray;
  logic [4:0]             write_gray_synced;
  logic [4:0]             read_pointer_next;
  logic [4:0]             read_gray_next;
  logic                   accept;
  logic                   head_available;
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

    logic [34:0] stored;

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stored <= '0;
      end else begin
        stored <= {write_spectra, write_last, write_first, write_data};
      end
    end

    assign entry[e] = stored[32:0];
    assign entry_last[e] = stored[33];
    assign entry_spectra[e] = stored[34];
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

  // Accepted records
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accepted_pointer <= '0;
      record_accepted <= 1'b0;
      record_accepted_spectra <= 1'b0;
    end else begin
      record_accepted <= 1'b0;
      record_accepted_spectra <= 1'b0;
      if (accepted_pointer != read_return) begin
        accepted_pointer <= accepted_pointer + 5'd1;
        record_accepted <= entry_last[accepted_pointer[3:0]];
        record_accepted_spectra <= entry_spectra[accepted_pointer[3:0]];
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

  // Link side read
  assign accept = output_valid & east_spec_ready;
  assign read_pointer_next = read_pointer + 5'(accept);
  assign read_gray_next = to_gray(read_pointer_next);
  assign head_available = read_gray_next != write_gray_synced;

  always_ff @(posedge link_clk or negedge link_pointer_rst_n) begin
    if (!link_pointer_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
    end
  end

  // East output register, loaded from the head
  always_ff @(posedge link_clk or negedge link_output_rst_n) begin
    if (!link_output_rst_n) begin
      output_valid <= 1'b0;
      output_word <= '0;
    end else if (!output_valid || accept) begin
      output_valid <= head_available;
      output_word <= entry[read_pointer_next[3:0]];
    end
  end

  assign east_spec_valid = output_valid;
  assign east_spec_data = output_word[31:0];
  assign east_spec_first = output_word[32];

endmodule
