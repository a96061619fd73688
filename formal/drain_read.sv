// A band's integrator and a mutant of it that adds drain reads (default draw 91 or seed 3 105,
// renamed acs_integrator_mutant), from the same core reset with the same free inputs. Each bank is
// one memory, written by the original, and the mutant must write the same words. The read-out is
// assumed to keep off a bank in a drain access to it and in the two cycles before, which
// bank_keepout shows for the read-out and band 0.
module drain_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drain_start,
  input  logic        drain_first,
  input  logic        drain_pair,
  input  logic [19:0] drain_word,
  input  logic        read_enable,
  input  logic        read_pair,
  input  logic [5:0]  read_address
);

  logic [31:0] read_word;
  logic [31:0] mutant_read_word;

  acs_integrator u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .drain_start  (drain_start),
    .drain_first  (drain_first),
    .drain_pair   (drain_pair),
    .drain_word   (drain_word),
    .read_enable  (read_enable),
    .read_pair    (read_pair),
    .read_address (read_address),
    .read_word    (read_word)
  );

  acs_integrator_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .drain_start  (drain_start),
    .drain_first  (drain_first),
    .drain_pair   (drain_pair),
    .drain_word   (drain_word),
    .read_enable  (read_enable),
    .read_pair    (read_pair),
    .read_address (read_address),
    .read_word    (mutant_read_word)
  );

  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  // Per bank: its words, the word each copy read, and the read-out reads of it in this cycle and
  // the two before
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [63:0] memory [64];
    logic [63:0] original_read;
    logic [63:0] mutant_read;
    logic        original_write;
    logic        read_now;
    logic        read_one;
    logic        read_two;
    logic        drain_access;

    assign original_write = u_original.g_bank[bank].enable && u_original.g_bank[bank].write;
    assign read_now = read_enable && read_pair == 1'(bank);
    assign drain_access = u_original.g_bank[bank].drain_access || u_mutant.g_bank[bank].drain_access;

    always_ff @(posedge clk) begin
      if (original_write) begin
        memory[u_original.g_bank[bank].address] <= u_original.write_data;
      end
      original_read <= memory[u_original.g_bank[bank].address];
      mutant_read <= memory[u_mutant.g_bank[bank].address];
      read_one <= rst_n && read_now;
      read_two <= rst_n && read_one;
    end

    always_comb begin
      if (drain_access) begin
        assume (!(read_now || read_one || read_two));
      end
      if (u_original.bank_read[bank]) begin
        assume (u_original.bank_data[bank] == original_read);
      end
      if (u_mutant.bank_read[bank]) begin
        assume (u_mutant.bank_data[bank] == mutant_read);
      end

      // Writes
      if (rst_n) begin
        assert ((u_mutant.g_bank[bank].enable && u_mutant.g_bank[bank].write) == original_write);
        if (original_write) begin
          assert (u_mutant.g_bank[bank].address == u_original.g_bank[bank].address);
          assert (u_mutant.write_data == u_original.write_data);
        end
      end
    end
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    if (rst_n) begin
      assert (mutant_read_word == read_word);

      // Registers that the added reads leave alone, which makes the pair inductive
      assert (u_mutant.active == u_original.active);
      assert (u_mutant.step == u_original.step);
      assert (u_mutant.first == u_original.first);
      assert (u_mutant.pair == u_original.pair);
      assert (u_mutant.read_pending == u_original.read_pending);
      assert (u_mutant.read_pending_pair == u_original.read_pending_pair);
      assert (u_mutant.read_bank == u_original.read_bank);
      assert (u_mutant.read_low == u_original.read_low);
      assert (u_mutant.read_high == u_original.read_high);
    end
  end

endmodule
