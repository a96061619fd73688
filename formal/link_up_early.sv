// The core side from the west input to the FIFO write, against two copies with either form of the
// acs_sync mutant of default draw 12 and seed 7 draw 10 in the FIFO's link reset synchronizer, from
// the same core reset of the minimum length and the same free inputs. The property says that the
// FIFO takes the same words in the same cycles. It does not hold: with the link up through a core
// reset, the mutant takes the link as up one cycle early, and a readback in the first west word
// after the reset has its reply written one cycle early. The target passes on that counterexample.
module link_up_early (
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
  input  logic             record_accepted_spectra
);

  logic [2:0]       write_taken;
  logic [2:0][32:0] write_entry;

  for (genvar form = 0; form < 3; form++) begin : g_form
    link_up_group #(
      .FORM (form)
    ) u_group (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .link_rst_n              (link_rst_n),
      .west_sample             (west_sample),
      .west_valid              (west_valid),
      .west_tag                (west_tag),
      .west_packet             (west_packet),
      .read_word               (read_word),
      .level                   (level),
      .record_accepted         (record_accepted),
      .record_accepted_spectra (record_accepted_spectra),
      .write_taken             (write_taken[form]),
      .write_entry             (write_entry[form])
    );
  end

  reset_minimum u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .released ()
  );

  // One step is one clock cycle, and each gate of the configuration latches the enable of the cycle
  always_comb begin
    assume (!clk);
    if (rst_n) begin
      assert (write_taken[1] == write_taken[0]);
      assert (write_taken[2] == write_taken[0]);
      if (write_taken[0]) begin
        assert (write_entry[1] == write_entry[0]);
        assert (write_entry[2] == write_entry[0]);
      end
    end
  end

endmodule
