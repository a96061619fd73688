// Integrator of one band, two SRAM banks used as pairs 0 and 1. A drain adds the W shadow words into
// the bank of its pair by read-modify-write, one word every two cycles: counted from the edge after the
// start, word i is read at edge 2i, captured at 2i + 1, added at 2i + 2 and written at 2i + 3. Each
// 32-bit sum is added in two halves: the low 16 bits, their carry and the sign of the shadow word
// are registered at 2i + 2, and the high half is finished in the write cycle while the captured
// word still holds. The first drained frame of an integration writes the shadow words without reading. The
// read-out port reads the other bank through the same capture registers, and a 32-bit register
// beside the banks offers the word's low half three edges after the read enable and its high half
// four edges after it, so that only registered data travels to the read-out in the east strip.
module acs_integrator
  import acs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drain_start,
  input  logic        drain_first,
  input  logic        drain_pair,
  input  logic [19:0] drain_word,
  input  logic        read_enable,
  input  logic        read_pair,
  input  logic [5:0]  read_address,
  output logic [31:0] read_word
);

  localparam int STEP_WIDTH = $clog2(2 * WORDS + 2);
  localparam logic [STEP_WIDTH-1:0] STEP_LAST = STEP_WIDTH'(2 * WORDS + 1);

  // Drain engine
  logic                  active;
  logic [STEP_WIDTH-1:0] step;
  logic                  first;
  logic                  pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= '0;
      first  <= 1'b0;
      pair   <= 1'b0;
    end else if (drain_start) begin
      active <= 1'b1;
      step   <= '0;
      first  <= drain_first;
      pair   <= drain_pair;
    end else if (active) begin
      active <= step != STEP_LAST;
      step   <= step + 1'b1;
    end
  end

  logic [5:0] step_word;
  logic       drain_read;
  logic       drain_write;
  logic [5:0] drain_address;

  assign step_word     = 6'(step[STEP_WIDTH-1:1]);
  assign drain_read    = active && !step[0] && step_word < 6'(WORDS) && !first;
  assign drain_write   = active && step[0] && step_word != 6'd0;
  assign drain_address = step[0] ? step_word - 1'b1 : step_word;

  // Banks
  logic [63:0] write_data;
  logic [63:0] bank_data [2];
  logic [63:0] captured [2];
  logic [1:0]  bank_read;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       drain_access;
    logic       read_access;
    logic       enable;
    logic       write;
    logic [5:0] address;

    assign drain_access = (drain_read || drain_write) && pair == 1'(bank);
    assign read_access  = read_enable && read_pair == 1'(bank);
    assign enable       = drain_access || read_access;
    assign write        = drain_access && drain_write;
    assign address      = drain_access ? drain_address : read_address;

    acs_sram_64x64 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );

    // Capture at the macro pins, one edge after each read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_read[bank] <= 1'b0;
        captured[bank]  <= '0;
      end else begin
        bank_read[bank] <= enable && !write;
        if (bank_read[bank]) begin
          captured[bank] <= bank_data[bank];
        end
      end
    end
  end

  // Add, low halves registered with their carries and the shadow word's signs. The shadow word
  // is offered for one edge only, so its sign is kept for the high half.
  logic [63:0] base;
  logic [15:0] real_low;
  logic [15:0] imaginary_low;
  logic        real_carry;
  logic        imaginary_carry;
  logic        real_sign;
  logic        imaginary_sign;
  logic [15:0] real_high;
  logic [15:0] imaginary_high;

  assign base = first ? 64'd0 : captured[pair];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_sign       <= 1'b0;
      real_carry      <= 1'b0;
      real_low        <= '0;
      imaginary_sign  <= 1'b0;
      imaginary_carry <= 1'b0;
      imaginary_low   <= '0;
    end else begin
      real_sign                        <= drain_word[9];
      {real_carry, real_low}           <= 17'(base[15:0]) + 17'({{6{drain_word[9]}}, drain_word[9:0]});
      imaginary_sign                   <= drain_word[19];
      {imaginary_carry, imaginary_low} <= 17'(base[47:32]) + 17'({{6{drain_word[19]}}, drain_word[19:10]});
    end
  end

  // High halves in the write cycle
  assign real_high      = base[31:16] + {16{real_sign}} + 16'(real_carry);
  assign imaginary_high = base[63:48] + {16{imaginary_sign}} + 16'(imaginary_carry);
  assign write_data     = {imaginary_high, imaginary_low, real_high, real_low};

  // Read-out word, switched to the read bank when its data arrives and registered a half at a time
  logic read_pending;
  logic read_pending_pair;
  logic read_bank;
  logic read_low;
  logic read_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending      <= 1'b0;
      read_pending_pair <= 1'b0;
      read_bank         <= 1'b0;
      read_low          <= 1'b0;
      read_high         <= 1'b0;
      read_word         <= '0;
    end else begin
      read_pending      <= read_enable;
      read_pending_pair <= read_pair;
      read_low          <= read_pending;
      read_high         <= read_low;
      if (read_pending) begin
        read_bank <= read_pending_pair;
      end
      if (read_low) begin
        read_word <= captured[read_bank][31:0];
      end else if (read_high) begin
        read_word <= captured[read_bank][63:32];
      end
    end
  end

endmodule
