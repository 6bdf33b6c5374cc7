// Kermanshah-TPG block top: reset synchronizers, the APB slave and its
// clk_tp half, link alignment with the memory test, the four tiles, and
// tower finishing.
module tpg_top (
    input  logic         clk_tp,
    input  logic         rst_tp_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic [383:0] link_data,
    input  logic [11:0]  link_valid,
    input  logic [11:0]  link_frame,
    output logic [191:0] stream_data,
    output logic [5:0]   stream_valid,
    output logic [5:0]   stream_frame,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [15:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   apb_pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [20:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [20:0]  scan_out
);

    // One synchronized clk_tp reset for each tile, one for the link column and
    // one for the east strip, so that no single register drives the whole die.
    // The pclk side reads the east strip's copy through its own synchronizer.
    /* verilator lint_off SYNCASYNCNET */
    logic [5:0]   tp_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic         p_rst_n;
    logic         request;
    logic         acknowledge;
    logic [31:0]  tp_read_data;
    logic         held_write;
    logic         held_error;
    logic [10:0]  held_address;
    logic [10:0]  held_link_address;
    logic [31:0]  held_write_data;
    logic [11:0]  link_enable;
    logic         resync_align;
    logic         resync_finish;
    logic [3:0]   prompt_shift;
    logic [3:0]   deep_shift;
    logic [7:0]   late_fraction;
    logic         cfg_write;
    logic         cfg_read;
    logic [3:0]   cfg_select;
    logic [7:0]   cfg_addr;
    logic [31:0]  cfg_wdata;
    logic [127:0] cfg_rdata;
    logic [11:0]  threshold_write;
    logic         test_start;
    logic         test_read;
    logic [31:0]  test_read_data;
    logic         test_busy;
    logic         none_taken;
    logic         refused;
    logic         rd_valid;
    logic [1:0]   rd_depth;
    logic [383:0] rd_data;
    logic [11:0]  rd_lost;
    logic [7:0]   rd_frame;
    logic         rd_gap;
    logic [11:0]  status_started;
    logic [11:0]  status_lost;
    logic         status_running;
    logic [15:0]  status_dropped;
    logic [3:0]   sum_valid;
    logic [23:0]  sum_hit;
    logic [383:0] sum_prompt;
    logic [383:0] sum_late;
    logic [383:0] sum_deep;

    // resets
    tpg_reset_sync #(
        .COPIES(6)
    ) u_reset_sync_tp (
        .clk      (clk_tp),
        .rst_in_n (rst_tp_n),
        .scan_mode(scan_mode),
        .rst_out_n(tp_rst_n)
    );

    tpg_reset_sync u_reset_sync_p (
        .clk      (pclk),
        .rst_in_n (presetn),
        .scan_mode(scan_mode),
        .rst_out_n(p_rst_n)
    );

    // configuration
    tpg_apb_slave u_apb (
        .pclk           (pclk),
        .rst_n          (p_rst_n),
        .scan_en        (scan_en),
        .psel           (apb_psel),
        .penable        (apb_penable),
        .pwrite         (apb_pwrite),
        .paddr          (apb_paddr),
        .pwdata         (apb_pwdata),
        .pstrb          (apb_pstrb),
        .prdata         (apb_prdata),
        .pready         (apb_pready),
        .pslverr        (apb_pslverr),
        .tp_rst_n       (tp_rst_n[5]),
        .tp_refused     (refused),
        .request        (request),
        .acknowledge    (acknowledge),
        .tp_read_data   (tp_read_data),
        .held_write     (held_write),
        .held_error     (held_error),
        .held_address   (held_address),
        .held_link_address(held_link_address),
        .held_write_data(held_write_data)
    );

    tpg_config u_config (
        .clk            (clk_tp),
        .rst_n          (tp_rst_n[5]),
        .scan_en        (scan_en),
        .request        (request),
        .acknowledge    (acknowledge),
        .read_data      (tp_read_data),
        .held_write     (held_write),
        .held_error     (held_error),
        .held_address   (held_address),
        .held_link_address(held_link_address),
        .held_write_data(held_write_data),
        .status_started (status_started),
        .status_lost    (status_lost),
        .status_running (status_running),
        .status_dropped (status_dropped),
        .test_busy      (test_busy),
        .none_taken     (none_taken),
        .test_start     (test_start),
        .test_read      (test_read),
        .test_read_data (test_read_data),
        .refused        (refused),
        .link_enable    (link_enable),
        .resync_align   (resync_align),
        .resync_finish  (resync_finish),
        .prompt_shift   (prompt_shift),
        .deep_shift     (deep_shift),
        .late_fraction  (late_fraction),
        .cfg_write      (cfg_write),
        .cfg_read       (cfg_read),
        .cfg_select     (cfg_select),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rdata      (cfg_rdata),
        .threshold_write(threshold_write)
    );

    // alignment
    tpg_align u_align (
        .clk           (clk_tp),
        .rst_n         (tp_rst_n[4]),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .link_data     (link_data),
        .link_valid    (link_valid),
        .link_frame    (link_frame),
        .link_enable   (link_enable),
        .resync        (resync_align),
        .threshold_write(threshold_write),
        .threshold_sample(held_link_address[4]),
        .threshold_depth(held_link_address[3:2]),
        .threshold_code (held_write_data[23:16]),
        .test_start    (test_start),
        .test_read     (test_read),
        .test_read_address(held_address[1:0]),
        .test_settings (held_write_data[30:0]),
        .test_read_data(test_read_data),
        .test_busy     (test_busy),
        .none_taken    (none_taken),
        .rd_valid      (rd_valid),
        .rd_depth      (rd_depth),
        .rd_data       (rd_data),
        .rd_lost       (rd_lost),
        .rd_frame      (rd_frame),
        .rd_gap        (rd_gap),
        .status_started(status_started),
        .status_lost   (status_lost),
        .status_running(status_running),
        .status_dropped(status_dropped)
    );

    // tiles, three links each
    tpg_tile u_tile_0 (
        .clk_tp    (clk_tp),
        .rst_tp_n  (tp_rst_n[0]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_out[3:0]),
        .in_valid  (rd_valid),
        .in_depth  (rd_depth),
        .in_sample (rd_data[95:0]),
        .sum_valid (sum_valid[0]),
        .sum_hit   (sum_hit[5:0]),
        .sum_prompt(sum_prompt[95:0]),
        .sum_late  (sum_late[95:0]),
        .sum_deep  (sum_deep[95:0]),
        .cfg_write (cfg_write),
        .cfg_read  (cfg_read),
        .cfg_select(cfg_select[0]),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rdata (cfg_rdata[31:0])
    );

    tpg_tile u_tile_1 (
        .clk_tp    (clk_tp),
        .rst_tp_n  (tp_rst_n[1]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4]),
        .in_valid  (rd_valid),
        .in_depth  (rd_depth),
        .in_sample (rd_data[191:96]),
        .sum_valid (sum_valid[1]),
        .sum_hit   (sum_hit[11:6]),
        .sum_prompt(sum_prompt[191:96]),
        .sum_late  (sum_late[191:96]),
        .sum_deep  (sum_deep[191:96]),
        .cfg_write (cfg_write),
        .cfg_read  (cfg_read),
        .cfg_select(cfg_select[1]),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rdata (cfg_rdata[63:32])
    );

    tpg_tile u_tile_2 (
        .clk_tp    (clk_tp),
        .rst_tp_n  (tp_rst_n[2]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8]),
        .in_valid  (rd_valid),
        .in_depth  (rd_depth),
        .in_sample (rd_data[287:192]),
        .sum_valid (sum_valid[2]),
        .sum_hit   (sum_hit[17:12]),
        .sum_prompt(sum_prompt[287:192]),
        .sum_late  (sum_late[287:192]),
        .sum_deep  (sum_deep[287:192]),
        .cfg_write (cfg_write),
        .cfg_read  (cfg_read),
        .cfg_select(cfg_select[2]),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rdata (cfg_rdata[95:64])
    );

    tpg_tile u_tile_3 (
        .clk_tp    (clk_tp),
        .rst_tp_n  (tp_rst_n[3]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12]),
        .in_valid  (rd_valid),
        .in_depth  (rd_depth),
        .in_sample (rd_data[383:288]),
        .sum_valid (sum_valid[3]),
        .sum_hit   (sum_hit[23:18]),
        .sum_prompt(sum_prompt[383:288]),
        .sum_late  (sum_late[383:288]),
        .sum_deep  (sum_deep[383:288]),
        .cfg_write (cfg_write),
        .cfg_read  (cfg_read),
        .cfg_select(cfg_select[3]),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rdata (cfg_rdata[127:96])
    );

    // The top's own chains are stitched after placement
    assign scan_out[20:16] = 5'd0;

    // tower finishing and streams
    tpg_finish u_finish (
        .clk          (clk_tp),
        .rst_n        (tp_rst_n[5]),
        .scan_en      (scan_en),
        .resync       (resync_finish),
        .prompt_shift (prompt_shift),
        .deep_shift   (deep_shift),
        .late_fraction(late_fraction),
        .rd_valid     (rd_valid),
        .rd_depth     (rd_depth),
        .rd_frame     (rd_frame),
        .rd_gap       (rd_gap),
        .rd_lost      (rd_lost),
        .sum_valid    (sum_valid),
        .sum_hit      (sum_hit),
        .sum_prompt   (sum_prompt),
        .sum_late     (sum_late),
        .sum_deep     (sum_deep),
        .stream_data  (stream_data),
        .stream_valid (stream_valid),
        .stream_frame (stream_frame)
    );

endmodule
