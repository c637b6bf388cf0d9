module mme_sram (
  input  logic        clk,
  input  logic        rst_n,

  // functional port
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // test collar
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;

  // port select
  assign ram_enable = bist_mode ? bist_enable : enable;
  assign ram_write = bist_mode ? bist_write : write;
  assign ram_address = bist_mode ? bist_address : address;
  assign ram_write_data = bist_mode ? {64{bist_data}} : write_data;

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (ram_address),
    .we_in   (ram_write),
    .wd_in   (ram_write_data),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

  // read compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= bist_check && (read_data != {64{bist_expect}});
    end
  end

endmodule
