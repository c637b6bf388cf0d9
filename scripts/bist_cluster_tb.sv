`timescale 1ns / 1ps

module bist_cluster_tb;

  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_STATUS = 32'h08;
  localparam logic [31:0] REG_BIST = 32'h0C;
  localparam logic [31:0] REG_BIST_FAIL0 = 32'h10;
  localparam logic [31:0] REG_BIST_FAIL1 = 32'h14;
  localparam logic [31:0] REG_RESET_STATUS = 32'h18;
  localparam logic [31:0] ID_VALUE = 32'h4D4D4501;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_REFUSED = 3;

  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam int PARTS = 8;
  localparam int BANKS = 8;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic          job_ready;
  logic          fill_ready;
  logic          res_valid;
  logic          res_last;
  logic [63:0]   res_data;
  logic          ahb_hsel;
  logic [31:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [33:0]   scan_out;

  // job and fill ports idle, results always taken, scan and test mode off
  mme_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .job_valid     (1'b0),
    .job_last      (1'b0),
    .job_data      (128'd0),
    .job_ready     (job_ready),
    .fill_valid    (1'b0),
    .fill_last     (1'b0),
    .fill_part     (3'd0),
    .fill_list     (1'b0),
    .fill_col      (3'd0),
    .fill_row      (5'd0),
    .fill_data     (256'd0),
    .fill_ready    (fill_ready),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_ready     (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (34'd0),
    .scan_out      (scan_out)
  );

  mme_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  initial begin
    #0.31;
    forever #1.25 hclk = ~hclk;
  end

  int errors = 0;
  int cycle = 0;
  int cycle_limit;
  bit bus_live = 1'b0;

  function automatic void fail(input string text);
    errors++;
    $display("BIST FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // the run's end, whatever ended it
  task automatic finish_run(input string verdict);
    if (errors + u_ahb.errors != 0 && verdict.substr(0, 8) == "BIST PASS")
      verdict = $sformatf("BIST FAIL %0d errors in the run", errors + u_ahb.errors);
    $display("%s", verdict);
    if (verdict.substr(0, 8) != "BIST PASS")
      $error("memory test of the cluster failed");
    $finish;
  endtask

  // banks that the SRAM models report from their place in the netlist
  bit [PARTS*BANKS-1:0] linked = '0;
  bit [PARTS*BANKS-1:0] placed = '0;
  int                   models = 0;

  function automatic void bank_linked(input string path, input int part, input int bank, input bit faulty);
    models++;
    if (part < 0 || part >= PARTS || bank < 0 || bank >= BANKS) begin
      fail($sformatf("SRAM model at %s has no partition and bank in its path", path));
    end else begin
      if (linked[BANKS*part + bank])
        fail($sformatf("second SRAM model for u_part%0d bank %0d at %s", part, bank, path));
      linked[BANKS*part + bank] = 1'b1;
      placed[BANKS*part + bank] = faulty;
    end
  endfunction

  // fault request, checked here so that a bad one never runs as a clean test
  string fault;
  bit    fault_wanted;

  initial begin
    string kind;
    int    part;
    int    bank;
    int    number;

    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 20000;
    fault_wanted = $value$plusargs("bist_fault=%s", fault);
    if (fault_wanted && !($sscanf(fault, "part%d.bank%d", part, bank) == 2
                          && part inside {[0:PARTS-1]} && bank inside {[0:BANKS-1]}))
      fail($sformatf("+bist_fault=%s is not partP.bankB", fault));
    if ($value$plusargs("bist_fault_kind=%s", kind) && !(kind inside {"sa0", "sa1", "x"}))
      fail($sformatf("+bist_fault_kind=%s is not sa0, sa1 or x", kind));
    if ($value$plusargs("bist_fault_word=%d", number) && !(number inside {[0:255]}))
      fail($sformatf("+bist_fault_word=%0d is outside 0 to 255", number));
    if ($value$plusargs("bist_fault_bit=%d", number) && !(number inside {[0:63]}))
      fail($sformatf("+bist_fault_bit=%0d is outside 0 to 63", number));
  end

  // watchdog and bus monitor
  always @(posedge clk) begin
    cycle++;
    if (cycle == cycle_limit) begin
      fail($sformatf("time-out after %0d cycles of clk", cycle_limit));
      finish_run("BIST FAIL time-out");
    end
  end

  always @(posedge hclk) begin
    if (bus_live && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("unknown on the bus: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    if (u_ahb.stuck)
      finish_run("BIST FAIL register transfer never completed");
  end

  // register access
  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
    logic error;
    logic aborted;
    u_ahb.transfer(1'b0, addr, 32'h0, SIZE_WORD, data, error, aborted);
    if (error !== 1'b0 || aborted !== 1'b0)
      fail($sformatf("read of 0x%02h: error %b aborted %b", addr, error, aborted));
    if ($isunknown(data))
      fail($sformatf("read of 0x%02h returned 0x%08h", addr, data));
  endtask

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    logic aborted;
    u_ahb.transfer(1'b1, addr, value, SIZE_WORD, data, error, aborted);
    if (error !== 1'b0 || aborted !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%02h: error %b aborted %b", value, addr, error, aborted));
  endtask

  task automatic bail_out(input string verdict);
    if (errors + u_ahb.errors != 0)
      finish_run(verdict);
  endtask

  logic [31:0] status;
  logic [31:0] id;
  logic [31:0] fail_low;
  logic [31:0] fail_high;
  logic [63:0] fail_bits;
  int          polls;
  int          start_cycle;
  string       failing;
  int          failed;

  initial begin
    #0.2;
    repeat (16) @(posedge clk);

    // out of reset
    @(negedge hclk);
    hresetn = 1'b1;
    bus_live = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    if (models != PARTS * BANKS)
      fail($sformatf("%0d SRAM models in the netlist, expected %0d", models, PARTS * BANKS));
    if (fault_wanted && placed == '0)
      fail($sformatf("no SRAM model took the fault %s", fault));
    bail_out("BIST FAIL netlist or fault request");

    reg_read(REG_ID, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", id));
    polls = 0;
    do begin
      reg_read(REG_RESET_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 100);
    if (status[0] !== 1'b0)
      fail("RESET_STATUS still shows the core in reset");
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[STATUS_IDLE] !== 1'b1 && polls < 100);
    if (status[STATUS_IDLE] !== 1'b1 || status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_DONE] !== 1'b0
        || status[STATUS_BIST_REFUSED] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after reset, expected idle and no memory test state", status));
    bail_out("BIST FAIL cluster not ready after reset");

    // start and completion
    reg_write(REG_BIST, 32'h1);
    start_cycle = cycle;
    bail_out("BIST FAIL start refused");
    reg_read(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1 && status[STATUS_BIST_DONE] !== 1'b1)
      fail($sformatf("STATUS 0x%08h after the start shows neither busy nor done", status));
    polls = 1;
    while (status[STATUS_BIST_DONE] !== 1'b1 && errors == 0) begin
      repeat (16) @(negedge hclk);
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_REFUSED] !== 1'b0)
      fail($sformatf("STATUS 0x%08h with bist_done set", status));
    bail_out("BIST FAIL no completion");
    $display("BIST done after %0d cycles of clk and %0d STATUS reads", cycle - start_cycle, polls);

    // result per bank, bank b of partition p at bit 8p + b
    reg_read(REG_BIST_FAIL0, fail_low);
    reg_read(REG_BIST_FAIL1, fail_high);
    reg_read(REG_STATUS, status);
    if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_BUSY] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after the result reads, bist_done must stay", status));
    bail_out("BIST FAIL result not readable");
    fail_bits = {fail_high, fail_low};
    $display("BIST BIST_FAIL0 0x%08h BIST_FAIL1 0x%08h", fail_low, fail_high);
    failed = 0;
    failing = "";
    for (int part = 0; part < PARTS; part++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        $display("BIST u_part%0d bank %0d %s", part, bank, fail_bits[BANKS*part + bank] ? "FAIL" : "pass");
        if (fail_bits[BANKS*part + bank]) begin
          failing = {failing, failed == 0 ? "" : ", ", $sformatf("u_part%0d bank %0d", part, bank)};
          failed++;
        end
      end
    end

    if (fault_wanted)
      $display("BIST fault %s %s", fault, fail_bits == placed ? "found where it was placed, and nowhere else"
                                                                : "not found exactly where it was placed");
    if (failed == 0)
      finish_run($sformatf("BIST PASS %0d of %0d banks", PARTS * BANKS, PARTS * BANKS));
    else
      finish_run($sformatf("BIST FAIL %0d of %0d banks: %s", failed, PARTS * BANKS, failing));
  end

endmodule
