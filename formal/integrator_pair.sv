// Two copies of a band's integrator from the same core reset, with the same free inputs except the
// read pair, which may differ while the read enable is low. Both banks keep equal pins and the
// read-out word stays equal. While the pins of a bank have been equal, both copies of it hold the
// same words, so their read data is assumed equal.
module integrator_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drain_start,
  input  logic        drain_first,
  input  logic        drain_pair,
  input  logic [19:0] drain_word,
  input  logic        read_enable,
  input  logic        read_pair,
  input  logic        other_read_pair,
  input  logic [5:0]  read_address
);

  logic [31:0] read_word;
  logic [31:0] other_read_word;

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

  acs_integrator u_other (
    .clk          (clk),
    .rst_n        (rst_n),
    .drain_start  (drain_start),
    .drain_first  (drain_first),
    .drain_pair   (drain_pair),
    .drain_word   (drain_word),
    .read_enable  (read_enable),
    .read_pair    (other_read_pair),
    .read_address (read_address),
    .read_word    (other_read_word)
  );

  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    if (read_enable) begin
      assume (other_read_pair == read_pair);
    end
    assume (u_other.bank_data[0] == u_original.bank_data[0]);
    assume (u_other.bank_data[1] == u_original.bank_data[1]);

    // Bank pins and the read-out word
    assert (u_other.g_bank[0].enable == u_original.g_bank[0].enable);
    assert (u_other.g_bank[1].enable == u_original.g_bank[1].enable);
    if (u_original.g_bank[0].enable) begin
      assert (u_other.g_bank[0].write == u_original.g_bank[0].write);
      assert (u_other.g_bank[0].address == u_original.g_bank[0].address);
    end
    if (u_original.g_bank[1].enable) begin
      assert (u_other.g_bank[1].write == u_original.g_bank[1].write);
      assert (u_other.g_bank[1].address == u_original.g_bank[1].address);
    end
    if (u_original.g_bank[0].enable && u_original.g_bank[0].write || u_original.g_bank[1].enable && u_original.g_bank[1].write) begin
      assert (u_other.write_data == u_original.write_data);
    end
    assert (other_read_word == read_word);

    // Every other register, which makes the pair inductive
    assert (u_other.active == u_original.active);
    assert (u_other.step == u_original.step);
    assert (u_other.first == u_original.first);
    assert (u_other.pair == u_original.pair);
    assert (u_other.bank_read == u_original.bank_read);
    assert (u_other.captured[0] == u_original.captured[0]);
    assert (u_other.captured[1] == u_original.captured[1]);
    assert (u_other.real_sign == u_original.real_sign);
    assert (u_other.real_carry == u_original.real_carry);
    assert (u_other.real_low == u_original.real_low);
    assert (u_other.imaginary_sign == u_original.imaginary_sign);
    assert (u_other.imaginary_carry == u_original.imaginary_carry);
    assert (u_other.imaginary_low == u_original.imaginary_low);
    assert (u_other.read_pending == u_original.read_pending);
    assert (u_other.read_bank == u_original.read_bank);
    assert (u_other.read_low == u_original.read_low);
    assert (u_other.read_high == u_original.read_high);
    if (u_original.read_pending) begin
      assert (u_other.read_pending_pair == u_original.read_pending_pair);
    end
  end

endmodule
