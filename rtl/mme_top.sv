module mme_top
  import mme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  // job in
  input  logic                  job_valid,
  input  logic                  job_last,
  input  logic [JOB_W-1:0]      job_data,
  output logic                  job_ready,

  // reference fill in
  input  logic                  fill_valid,
  input  logic                  fill_last,
  input  logic [2:0]            fill_part,
  input  logic                  fill_list,
  input  logic [2:0]            fill_col,
  input  logic [4:0]            fill_row,
  input  logic [FILL_W-1:0]     fill_data,
  output logic                  fill_ready,

  // results out
  output logic                  res_valid,
  output logic                  res_last,
  output logic [RES_W-1:0]      res_data,
  input  logic                  res_ready,

  // AHB-Lite slave
  input  logic                  ahb_hsel,
  input  logic [31:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // scan: chains 0 to 31 join two partition chains each, 32 is the top's clk chain, 33 its hclk chain
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  logic                          core_rst_n;
  logic                          port_rst_n;

  // dispatch
  logic                          dispatch_ready;
  logic                          dispatch_idle;
  logic                          order_push;
  logic [2:0]                    order_part_in;
  logic                          order_pop;
  logic [2:0]                    order_part_out;
  logic                          order_empty;
  logic                          order_full;
  logic [5:0]                    unused_order_count;
  logic                          window_push;
  logic [2:0]                    window_part;
  logic [2:0]                    window_base;
  logic [PARTS-1:0]              window_full;
  logic [PARTS-1:0]              part_job_valid;
  logic [PARTS-1:0]              part_job_ready;
  logic                          west_job_last;
  logic [JOB_W-1:0]              west_job_data;
  logic                          east_job_last;
  logic [JOB_W-1:0]              east_job_data;

  // fill
  logic                          fill_accept_ready;
  logic                          fill_idle;
  logic [PARTS-1:0]              job_started;
  logic [PARTS-1:0]              pending;
  logic [PARTS-1:0]              part_fill_valid;
  logic [PARTS-1:0]              part_fill_start;
  logic [PARTS-1:0]              part_fill_free;
  logic                          west_fill_last;
  logic                          west_fill_list;
  logic [2:0]                    west_fill_col;
  logic [4:0]                    west_fill_row;
  logic [FILL_W-1:0]             west_fill_data;
  logic                          east_fill_last;
  logic                          east_fill_list;
  logic [2:0]                    east_fill_col;
  logic [4:0]                    east_fill_row;
  logic [FILL_W-1:0]             east_fill_data;

  // results
  logic                          collect_valid;
  logic                          collect_idle;
  logic [PARTS-1:0]              part_busy;
  logic [PARTS-1:0]              part_res_valid;
  logic [PARTS-1:0]              part_res_last;
  logic [PARTS-1:0][RES_W-1:0]   part_res_data;
  logic [PARTS-1:0]              part_res_ready;

  // memory test
  logic                          cluster_idle;
  logic                          port_hold_next;
  logic                          bist_start_request;
  logic                          start_accepted;
  logic                          start_refused;
  logic                          bist_busy;
  logic                          bist_done;
  logic                          bist_refused;
  logic [PARTS*BANKS-1:0]        bist_fail;
  logic                          part_bist_start;
  logic [PARTS-1:0]              part_bist_done;
  logic [PARTS-1:0][BANKS-1:0]   part_bist_fail;

  // registers
  logic                          halt;
  logic                          request;
  logic [2:0]                    request_index;
  logic                          request_write;
  logic                          request_data;
  logic                          acknowledge;
  logic                          command_busy;
  logic                          response_error;
  logic [31:0]                   response_data;

  // scan
  logic [PARTS/2-1:0][PART_CHAINS-1:0] scan_link;
  logic                          unused_inputs;

  // core reset
  mme_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Ready and valid close as the synchronized reset reaches the logic behind
  // the ports. A copy of the synchronizer drives them, so that these port
  // paths stay off the reset tree.
  mme_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  assign job_ready = dispatch_ready && port_rst_n;
  assign fill_ready = fill_accept_ready && port_rst_n;
  assign res_valid = collect_valid && port_rst_n;

  // job dispatch
  mme_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_last       (job_last),
    .job_data       (job_data),
    .job_ready      (dispatch_ready),
    .halt           (halt),
    .port_hold_next (port_hold_next),
    .order_full     (order_full),
    .order_push     (order_push),
    .order_part     (order_part_in),
    .window_full    (window_full),
    .window_push    (window_push),
    .window_part    (window_part),
    .window_base    (window_base),
    .idle           (dispatch_idle),
    .part_job_ready (part_job_ready),
    .part_job_valid (part_job_valid),
    .west_job_last  (west_job_last),
    .west_job_data  (west_job_data),
    .east_job_last  (east_job_last),
    .east_job_data  (east_job_data)
  );

  // order fifo
  mme_fifo #(
    .WIDTH      (3),
    .DEPTH_LOG2 (5),
    .GATED      (1'b0)
  ) u_order (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (order_push),
    .push_data (order_part_in),
    .pop       (order_pop),
    .head      (order_part_out),
    .empty     (order_empty),
    .full      (order_full),
    .count     (unused_order_count)
  );

  // checks wait for six clock edges in reset, since registers can power up at any value
  logic [2:0] check_edges = 3'd0;

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1 && check_edges != 3'd6)
      check_edges <= check_edges + 3'd1;
  end

  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || check_edges != 3'd6) !(order_push && order_full));

  // fill spine
  mme_fill_spine u_fill (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_last       (fill_last),
    .fill_part       (fill_part),
    .fill_list       (fill_list),
    .fill_col        (fill_col),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_ready      (fill_accept_ready),
    .port_hold_next  (port_hold_next),
    .window_push     (window_push),
    .window_part     (window_part),
    .window_base     (window_base),
    .window_full     (window_full),
    .job_started     (job_started),
    .pending         (pending),
    .idle            (fill_idle),
    .part_fill_start (part_fill_start),
    .part_fill_free  (part_fill_free),
    .part_fill_valid (part_fill_valid),
    .west_fill_last  (west_fill_last),
    .west_fill_list  (west_fill_list),
    .west_fill_col   (west_fill_col),
    .west_fill_row   (west_fill_row),
    .west_fill_data  (west_fill_data),
    .east_fill_last  (east_fill_last),
    .east_fill_list  (east_fill_list),
    .east_fill_col   (east_fill_col),
    .east_fill_row   (east_fill_row),
    .east_fill_data  (east_fill_data)
  );

  // result collector
  mme_collect u_collect (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .order_empty    (order_empty),
    .order_part     (order_part_out),
    .order_pop      (order_pop),
    .part_res_valid (part_res_valid),
    .part_res_last  (part_res_last),
    .part_res_data  (part_res_data),
    .part_res_ready (part_res_ready),
    .job_started    (job_started),
    .part_busy      (part_busy),
    .idle           (collect_idle),
    .res_valid      (collect_valid),
    .res_last       (res_last),
    .res_data       (res_data),
    .res_ready      (res_ready)
  );

  // memory test
  assign cluster_idle = dispatch_idle && order_empty && collect_idle && fill_idle;

  mme_bist_seq u_bist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start_request   (bist_start_request),
    .cluster_idle    (cluster_idle),
    .start_accepted  (start_accepted),
    .start_refused   (start_refused),
    .port_hold_next  (port_hold_next),
    .busy            (bist_busy),
    .done            (bist_done),
    .refused         (bist_refused),
    .fail            (bist_fail),
    .part_bist_start (part_bist_start),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail)
  );

  // registers
  mme_core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_index      (request_index),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .command_busy       (command_busy),
    .response_error     (response_error),
    .response_data      (response_data),
    .cluster_idle       (cluster_idle),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_refused       (bist_refused),
    .bist_fail          (bist_fail),
    .part_busy          (part_busy),
    .pending            (pending),
    .start_accepted     (start_accepted),
    .start_refused      (start_refused),
    .bist_start_request (bist_start_request),
    .halt               (halt)
  );

  mme_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_index       (ahb_haddr[7:2]),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_write_value (ahb_hwdata[0]),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .request         (request),
    .request_index   (request_index),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .command_busy    (command_busy),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_rst_n      (core_rst_n)
  );

  // scan chain j = 8q + k runs through chain k of u_part<q>, then of u_part<q+4>
  assign scan_out[TOP_CHAINS-1:PARTS/2*PART_CHAINS] = '0;

  assign unused_inputs = ^{ahb_haddr[31:8], ahb_haddr[1:0], ahb_hwdata[31:1], ahb_hburst, ahb_hprot, scan_in[TOP_CHAINS-1:PARTS/2*PART_CHAINS]};

  // north row
  mme_part u_part0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .job_valid  (part_job_valid[0]),
    .job_last   (west_job_last),
    .job_data   (west_job_data),
    .job_ready  (part_job_ready[0]),
    .fill_valid (part_fill_valid[0]),
    .fill_last  (west_fill_last),
    .fill_list  (west_fill_list),
    .fill_col   (west_fill_col),
    .fill_row   (west_fill_row),
    .fill_data  (west_fill_data),
    .fill_start (part_fill_start[0]),
    .fill_free  (part_fill_free[0]),
    .res_valid  (part_res_valid[0]),
    .res_last   (part_res_last[0]),
    .res_data   (part_res_data[0]),
    .res_ready  (part_res_ready[0]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_link[0])
  );

  mme_part u_part1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .job_valid  (part_job_valid[1]),
    .job_last   (west_job_last),
    .job_data   (west_job_data),
    .job_ready  (part_job_ready[1]),
    .fill_valid (part_fill_valid[1]),
    .fill_last  (west_fill_last),
    .fill_list  (west_fill_list),
    .fill_col   (west_fill_col),
    .fill_row   (west_fill_row),
    .fill_data  (west_fill_data),
    .fill_start (part_fill_start[1]),
    .fill_free  (part_fill_free[1]),
    .res_valid  (part_res_valid[1]),
    .res_last   (part_res_last[1]),
    .res_data   (part_res_data[1]),
    .res_ready  (part_res_ready[1]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_link[1])
  );

  mme_part u_part2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .job_valid  (part_job_valid[2]),
    .job_last   (east_job_last),
    .job_data   (east_job_data),
    .job_ready  (part_job_ready[2]),
    .fill_valid (part_fill_valid[2]),
    .fill_last  (east_fill_last),
    .fill_list  (east_fill_list),
    .fill_col   (east_fill_col),
    .fill_row   (east_fill_row),
    .fill_data  (east_fill_data),
    .fill_start (part_fill_start[2]),
    .fill_free  (part_fill_free[2]),
    .res_valid  (part_res_valid[2]),
    .res_last   (part_res_last[2]),
    .res_data   (part_res_data[2]),
    .res_ready  (part_res_ready[2]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_link[2])
  );

  mme_part u_part3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .job_valid  (part_job_valid[3]),
    .job_last   (east_job_last),
    .job_data   (east_job_data),
    .job_ready  (part_job_ready[3]),
    .fill_valid (part_fill_valid[3]),
    .fill_last  (east_fill_last),
    .fill_list  (east_fill_list),
    .fill_col   (east_fill_col),
    .fill_row   (east_fill_row),
    .fill_data  (east_fill_data),
    .fill_start (part_fill_start[3]),
    .fill_free  (part_fill_free[3]),
    .res_valid  (part_res_valid[3]),
    .res_last   (part_res_last[3]),
    .res_data   (part_res_data[3]),
    .res_ready  (part_res_ready[3]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_link[3])
  );

  // south row
  mme_part u_part4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .job_valid  (part_job_valid[4]),
    .job_last   (west_job_last),
    .job_data   (west_job_data),
    .job_ready  (part_job_ready[4]),
    .fill_valid (part_fill_valid[4]),
    .fill_last  (west_fill_last),
    .fill_list  (west_fill_list),
    .fill_col   (west_fill_col),
    .fill_row   (west_fill_row),
    .fill_data  (west_fill_data),
    .fill_start (part_fill_start[4]),
    .fill_free  (part_fill_free[4]),
    .res_valid  (part_res_valid[4]),
    .res_last   (part_res_last[4]),
    .res_data   (part_res_data[4]),
    .res_ready  (part_res_ready[4]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[4]),
    .bist_fail  (part_bist_fail[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[0]),
    .scan_out   (scan_out[7:0])
  );

  mme_part u_part5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .job_valid  (part_job_valid[5]),
    .job_last   (west_job_last),
    .job_data   (west_job_data),
    .job_ready  (part_job_ready[5]),
    .fill_valid (part_fill_valid[5]),
    .fill_last  (west_fill_last),
    .fill_list  (west_fill_list),
    .fill_col   (west_fill_col),
    .fill_row   (west_fill_row),
    .fill_data  (west_fill_data),
    .fill_start (part_fill_start[5]),
    .fill_free  (part_fill_free[5]),
    .res_valid  (part_res_valid[5]),
    .res_last   (part_res_last[5]),
    .res_data   (part_res_data[5]),
    .res_ready  (part_res_ready[5]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[5]),
    .bist_fail  (part_bist_fail[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[1]),
    .scan_out   (scan_out[15:8])
  );

  mme_part u_part6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .job_valid  (part_job_valid[6]),
    .job_last   (east_job_last),
    .job_data   (east_job_data),
    .job_ready  (part_job_ready[6]),
    .fill_valid (part_fill_valid[6]),
    .fill_last  (east_fill_last),
    .fill_list  (east_fill_list),
    .fill_col   (east_fill_col),
    .fill_row   (east_fill_row),
    .fill_data  (east_fill_data),
    .fill_start (part_fill_start[6]),
    .fill_free  (part_fill_free[6]),
    .res_valid  (part_res_valid[6]),
    .res_last   (part_res_last[6]),
    .res_data   (part_res_data[6]),
    .res_ready  (part_res_ready[6]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[6]),
    .bist_fail  (part_bist_fail[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[2]),
    .scan_out   (scan_out[23:16])
  );

  mme_part u_part7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .job_valid  (part_job_valid[7]),
    .job_last   (east_job_last),
    .job_data   (east_job_data),
    .job_ready  (part_job_ready[7]),
    .fill_valid (part_fill_valid[7]),
    .fill_last  (east_fill_last),
    .fill_list  (east_fill_list),
    .fill_col   (east_fill_col),
    .fill_row   (east_fill_row),
    .fill_data  (east_fill_data),
    .fill_start (part_fill_start[7]),
    .fill_free  (part_fill_free[7]),
    .res_valid  (part_res_valid[7]),
    .res_last   (part_res_last[7]),
    .res_data   (part_res_data[7]),
    .res_ready  (part_res_ready[7]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[7]),
    .bist_fail  (part_bist_fail[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[3]),
    .scan_out   (scan_out[31:24])
  );

endmodule
