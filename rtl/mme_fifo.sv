module mme_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2,
  parameter bit GATED = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic [WIDTH-1:0]    head,
  output logic                empty,
  output logic                full,
  output logic [DEPTH_LOG2:0] count
);

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [WIDTH-1:0]    rows [DEPTH];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign count = write_pointer - read_pointer;
  assign empty = (write_pointer == read_pointer);
  assign full = (count == (DEPTH_LOG2 + 1)'(DEPTH));

  // storage
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_write;
    logic [WIDTH-1:0] store;

    assign row_write = push && (write_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(row));

    if (GATED) begin : g_gated
      logic row_clock;

      mme_clkgate u_clkgate (
        .clk     (clk),
        .enable  (row_write),
        .scan_en (scan_en),
        .gclk    (row_clock)
      );

      always_ff @(posedge row_clock) begin
        store <= push_data;
      end
    end else begin : g_plain
      logic unused_scan_en;

      assign unused_scan_en = scan_en;

      always_ff @(posedge clk) begin
        if (row_write) begin
          store <= push_data;
        end
      end
    end

    assign rows[row] = store;
  end

  assign head = rows[read_pointer[DEPTH_LOG2-1:0]];

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !(push && full));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_edges != 3'd6) !(pop && empty));

endmodule
