// Alignment of the twelve links: one input, SRAM and read data path per link
// and one read controller that reads all SRAMs at a shared address, with the
// memory test controller beside them.
module tpg_align (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [383:0] link_data,
    input  logic [11:0]  link_valid,
    input  logic [11:0]  link_frame,
    input  logic [11:0]  link_enable,
    input  logic         resync,
    input  logic [11:0]  threshold_write,
    input  logic         threshold_sample,
    input  logic [1:0]   threshold_depth,
    input  logic [7:0]   threshold_code,
    input  logic         test_start,
    input  logic [3:0]   test_read,
    input  logic [30:0]  test_settings,
    output logic [31:0]  test_read_data,
    output logic         test_busy,
    output logic         none_taken,
    output logic         rd_valid,
    output logic [1:0]   rd_depth,
    output logic [383:0] rd_data,
    output logic [11:0]  rd_lost,
    output logic [7:0]   rd_frame,
    output logic         rd_gap,
    output logic [11:0]  status_started,
    output logic [11:0]  status_lost,
    output logic         status_running,
    output logic [15:0]  status_dropped
);

    logic [11:0] enabled;
    logic        lag_loss;
    logic        drop;
    logic        read_issued;
    logic [7:0]  read_address;
    logic [8:0]  freed_count;
    logic        sram_valid;
    logic [11:0] reach;
    logic [11:0] running;
    logic [11:0] waiting_alone;
    logic [11:0] drop_blocked;
    logic [11:0] in_step;
    logic        op_busy;
    logic        op_write;
    logic        op_read;
    logic [7:0]  op_address;
    logic [1:0]  op_pattern;
    logic        compare_valid;
    logic [1:0]  compare_pattern;
    logic        compare_check;
    logic [11:0] check_sram;
    logic [11:0] fail_now;
    logic [31:0] fail_bits [12];
    logic [31:0] fail_bits_any;

    // The memory test may start only while no link is taken
    assign none_taken = ~|enabled;

    // failing bits of the failing collars
    always_comb begin
        fail_bits_any = '0;
        for (int s = 0; s < 12; s++) begin
            fail_bits_any = fail_bits_any | fail_bits[s];
        end
    end

    for (genvar i = 0; i < 12; i++) begin : g_link
        tpg_link_in u_link (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .scan_mode   (scan_mode),
            .link_data   (link_data[32*i+:32]),
            .link_valid  (link_valid[i]),
            .link_frame  (link_frame[i]),
            .enable      (enabled[i]),
            .resync      (resync),
            .lag_loss    (lag_loss),
            .read_issued (read_issued),
            .read_address(read_address),
            .freed_count (freed_count),
            .drop        (drop),
            .sram_valid  (sram_valid),
            .threshold_write (threshold_write[i]),
            .threshold_sample(threshold_sample),
            .threshold_depth (threshold_depth),
            .threshold_code  (threshold_code),
            .test_run        (test_busy),
            .test_busy       (op_busy),
            .test_write      (op_write),
            .test_read       (op_read),
            .test_address    (op_address),
            .test_pattern    (op_pattern),
            .test_compare    (compare_valid),
            .test_expect     (compare_pattern),
            .test_check      (compare_check),
            .test_check_sram (check_sram[i]),
            .test_fail       (fail_now[i]),
            .test_fail_bits  (fail_bits[i]),
            .reach       (reach[i]),
            .running      (running[i]),
            .waiting_alone(waiting_alone[i]),
            .drop_blocked (drop_blocked[i]),
            .in_step      (in_step[i]),
            .started     (status_started[i]),
            .lost        (status_lost[i]),
            .rd_data     (rd_data[32*i+:32]),
            .rd_lost     (rd_lost[i])
        );
    end

    tpg_read_ctrl u_read_ctrl (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .link_enable   (link_enable),
        .resync        (resync),
        .reach         (reach),
        .running       (running),
        .waiting_alone (waiting_alone),
        .drop_blocked  (drop_blocked),
        .in_step       (in_step),
        .started       (status_started),
        .lost          (status_lost),
        .enabled       (enabled),
        .lag_loss      (lag_loss),
        .drop          (drop),
        .read_issued   (read_issued),
        .read_address  (read_address),
        .freed_count   (freed_count),
        .sram_valid    (sram_valid),
        .rd_valid      (rd_valid),
        .rd_depth      (rd_depth),
        .rd_frame      (rd_frame),
        .rd_gap        (rd_gap),
        .status_running(status_running),
        .status_dropped(status_dropped)
    );

    tpg_bist_ctrl u_bist (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (test_start),
        .read           (test_read),
        .settings       (test_settings),
        .read_data      (test_read_data),
        .busy           (test_busy),
        .op_busy        (op_busy),
        .op_write       (op_write),
        .op_read        (op_read),
        .op_address     (op_address),
        .op_pattern     (op_pattern),
        .compare_valid  (compare_valid),
        .compare_pattern(compare_pattern),
        .compare_check  (compare_check),
        .check_sram     (check_sram),
        .fail_now       (fail_now),
        .fail_bits      (fail_bits_any)
    );

endmodule
