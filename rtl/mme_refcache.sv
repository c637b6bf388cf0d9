module mme_refcache
  import mme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // fill beat from the pin register
  input  logic                  fill_valid,
  input  logic                  fill_last,
  input  logic                  fill_list,
  input  logic [2:0]            fill_col,
  input  logic [4:0]            fill_row,
  input  logic [FILL_W-1:0]     fill_data,
  output logic [1:0]            write_busy,
  output logic                  write_valid,
  output logic [2:0]            write_col,
  output logic                  update_written,

  // row read, one row of each list named
  input  logic                  read_valid,
  input  logic [1:0]            read_lists,
  input  logic [1:0][5:0]       read_row,
  input  logic [1:0][6:0]       read_x,
  input  logic [2:0]            read_offset,
  input  logic                  read_wide,
  output logic [1:0][231:0]     row_data,

  // memory test
  input  logic                  bist_mode,
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic [7:0]            bist_address,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  output logic [BANKS-1:0]      bist_mismatch
);

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  logic                     write_last;
  logic                     write_list;
  logic [4:0]               write_row;
  logic [FILL_W-1:0]        write_data;
  logic                     write_clock;

  logic [BANKS-1:0]         bank_enable;
  logic [BANKS-1:0]         bank_write;
  logic [BANKS-1:0][7:0]    bank_address;
  logic [BANKS-1:0][63:0]   bank_read_data;
  logic [3:0][7:0]          fill_address;
  logic [1:0][3:0][7:0]     read_address;
  logic [1:0][3:0]          read_bank;

  logic                     land_valid;
  logic [1:0]               land_lists;
  logic [1:0][4:0]          land_shift;
  logic [1:0]               row_clock;
  logic [1:0][511:0]        rotated;

  // write register, the banks of one list take the beat in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= fill_valid;
      write_last <= fill_valid && fill_last;
    end
  end

  mme_clkgate u_write_gate (
    .clk     (clk),
    .enable  (fill_valid),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  // odd column pairs put the odd row into banks 0 and 1
  always_ff @(posedge write_clock) begin
    write_list <= fill_list;
    write_col <= fill_col;
    write_row <= fill_row;
    write_data <= fill_col[0] ? {fill_data[127:0], fill_data[255:128]} : fill_data;
  end

  assign write_busy = {write_valid && write_list, write_valid && !write_list};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_written <= 1'b0;
    end else begin
      update_written <= write_valid && write_last;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      fill_address[bank] = {write_row, (bank < 2) ? write_col[0] : !write_col[0], write_col[2:1]};
    end
  end

  // read addresses, group g of row r sits in bank (g + 2r) mod 4 at word 4r + g/4
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [1:0] step;
        logic [1:0] word;
        step = 2'(bank) - {read_row[list][0], 1'b0} - read_x[list][4:3];
        word = 2'((read_x[list][6:3] + {2'b00, step}) >> 2);
        read_address[list][bank] = {read_row[list], word};
        read_bank[list][bank] = read_valid && read_lists[list]
                                && (step != 2'd3 || (read_wide && read_x[list][2:0] >= 3'd2));
      end
    end
  end

  // banks
  for (genvar index = 0; index < BANKS; index++) begin : g_bank
    localparam int LIST = index / 4;
    localparam int BANK = index % 4;

    assign bank_write[index] = write_valid && (write_list == 1'(LIST));
    assign bank_enable[index] = bank_write[index] || read_bank[LIST][BANK];
    assign bank_address[index] = bank_write[index] ? fill_address[BANK] : read_address[LIST][BANK];

    mme_sram u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .enable        (bank_enable[index]),
      .write         (bank_write[index]),
      .address       (bank_address[index]),
      .write_data    (write_data[64*BANK +: 64]),
      .read_data     (bank_read_data[index]),
      .bist_mode     (bist_mode),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_check    (bist_check),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[index])
    );
  end

  // read landing next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_lists <= 2'b00;
    end else begin
      land_valid <= read_valid;
      land_lists <= read_valid ? read_lists : 2'b00;
    end
  end

  // bank rotation and pixel shift are one turn of the four banks in pixels
  always_ff @(posedge clk) begin
    for (int list = 0; list < 2; list++) begin
      land_shift[list] <= read_x[list][4:0] + {read_row[list][0], 4'b0000} - {2'b00, read_offset};
    end
  end

  // the row register keeps the first pixel at lane read_offset, so lanes and the
  // current-row load take fixed bits of it
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      rotated[list] = {bank_read_data[4*list +: 4], bank_read_data[4*list +: 4]} >> {land_shift[list], 3'b000};
    end
  end

  for (genvar list = 0; list < 2; list++) begin : g_row
    mme_clkgate u_row_gate (
      .clk     (clk),
      .enable  (land_valid && land_lists[list]),
      .scan_en (scan_en),
      .gclk    (row_clock[list])
    );

    logic [231:0] pixels;

    always_ff @(posedge row_clock[list]) begin
      pixels <= rotated[list][231:0];
    end

    assign row_data[list] = pixels;
  end

  // a beat at the input is written one cycle later, the read of its list waits
  logic beat_seen;
  logic beat_list;

  always_ff @(posedge clk) begin
    beat_seen <= rst_n && fill_valid;
    beat_list <= fill_list;
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_edges == 3'd6) begin
      if (beat_seen) begin
        assert (!bist_mode && bank_write == (beat_list ? 8'hF0 : 8'h0F));
      end
      assert (!(read_valid && (read_lists & write_busy) != 2'b00));
    end
  end

endmodule
