`timescale 1ns / 1ps

// the bench's SRAM model, renamed to fakeram_256x64_storage at build time, with one optional stuck
// bit on its read data
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] stored;
  logic        read_hit = 1'b0;
  bit          faulty;
  int          part;
  int          bank;
  int          fault_word;
  int          fault_bit;
  logic        stuck_value;

  fakeram_256x64_storage storage (
    .rd_out  (stored),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  function automatic int number_after(input string text, input string key);
    int value;
    for (int start = 0; start + key.len() < text.len(); start++) begin
      if (text.substr(start, start + key.len() - 1) == key) begin
        value = 0;
        for (int index = start + key.len(); index < text.len() && text[index] inside {["0":"9"]}; index++)
          value = value * 10 + (text[index] - "0");
        return value;
      end
    end
    return -1;
  endfunction

  // placement and fault selection
  initial begin
    string path;
    string wanted;
    string kind;
    int    wanted_part;
    int    wanted_bank;

    path = $sformatf("%m");
    part = number_after(path, "u_part");
    bank = number_after(path, "g_bank[");
    faulty = 1'b0;
    if ($value$plusargs("bist_fault=%s", wanted) && $sscanf(wanted, "part%d.bank%d", wanted_part, wanted_bank) == 2)
      faulty = part == wanted_part && bank == wanted_bank;
    if (!$value$plusargs("bist_fault_kind=%s", kind))
      kind = "sa0";
    if (!$value$plusargs("bist_fault_word=%d", fault_word))
      fault_word = 90;
    if (!$value$plusargs("bist_fault_bit=%d", fault_bit))
      fault_bit = 37;
    stuck_value = kind == "sa1" ? 1'b1 : kind == "x" ? 1'bx : 1'b0;
    if (faulty)
      $display("BIST fault placed in u_part%0d bank %0d: %s at word %0d bit %0d", part, bank, kind, fault_word, fault_bit);
    bist_cluster_tb.bank_linked(path, part, bank, faulty);
  end

  // a stuck cell shows in every read of its word, whatever was written
  always_ff @(posedge clk)
    read_hit <= faulty && ce_in && addr_in == fault_word[7:0];

  always_comb begin
    rd_out = stored;
    if (read_hit)
      rd_out[fault_bit] = stuck_value;
  end

endmodule
