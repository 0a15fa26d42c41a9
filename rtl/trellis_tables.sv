// Tap table banks

module trellis_tables (
  input  logic                  clk,
  input  logic                  clk_load,
  input  logic                  scan_en,
  input  logic                  write_enable,
  input  logic                  write_bank,
  input  logic [4:0]            write_address,
  input  logic [27:0]           write_data,
  input  logic                  read_bank,
  output logic [19:0][27:0]     selected,
  output logic [19:0][27:0]     entries
);

  logic [1:0][19:0][27:0] table_entry;

  // Give every entry its own gate, so a write needs no hold multiplexers
  for (genvar bank = 0; bank < 2; bank++) begin : table_bank
    for (genvar k = 0; k < 20; k++) begin : entry
      logic        entry_clk;
      logic        entry_enable;
      logic [27:0] entry_q;

      assign entry_enable = write_enable && (write_bank == 1'(bank)) && (write_address == 5'(k));

      clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= write_data;
      end

      assign table_entry[bank][k] = entry_q;
    end
  end

  // Select the running half's bank, and copy it at the half's first stage.
  // The loop then reads registers with no bank select in front of them. The
  // bank is not written until the half's last stage has been issued, so the
  // copy stays valid.
  assign selected = read_bank ? table_entry[1] : table_entry[0];

  always_ff @(posedge clk_load) begin
    entries <= selected;
  end

endmodule
