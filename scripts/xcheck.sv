// Four-state reset check of the block top
`timescale 1ns / 1ps

module xcheck;

    localparam real CLK_PERIOD_NS  = 6.666;
    localparam real PCLK_PERIOD_NS = 20.0;
    localparam int  RESET_PCLK_CYCLES = 8;
    localparam int  MAX_ERRORS = 10;

    // Clocks and resets
    // Both resets start unknown, as at power-up, and every register starts unknown too.
    logic clk_tp = 1'b0;
    logic pclk   = 1'b0;
    logic rst_tp_n = 1'bx;
    logic presetn  = 1'bx;

    initial forever #(CLK_PERIOD_NS / 2.0) clk_tp = ~clk_tp;

    initial begin
        #3.1;
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end

    // Design
    logic [383:0] link_data   = '0;
    logic [11:0]  link_valid  = '0;
    logic [11:0]  link_frame  = '0;
    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite  = 1'b0;
    logic [15:0]  apb_paddr   = '0;
    logic [31:0]  apb_pwdata  = '0;
    logic [3:0]   apb_pstrb   = '0;
    logic [2:0]   apb_pprot   = '0;
    logic         scan_en     = 1'b0;
    logic         scan_mode   = 1'b0;
    logic [20:0]  scan_in     = '0;
    logic [191:0] stream_data;
    logic [5:0]   stream_valid;
    logic [5:0]   stream_frame;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [20:0]  scan_out;

    tpg_top dut (
        .clk_tp      (clk_tp),
        .rst_tp_n    (rst_tp_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .link_data   (link_data),
        .link_valid  (link_valid),
        .link_frame  (link_frame),
        .stream_data (stream_data),
        .stream_valid(stream_valid),
        .stream_frame(stream_frame),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (apb_pprot),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Output check
    int errors;
    bit checking;

    function automatic void check_outputs(string clock_name);
        string unknown = "";
        if ($isunknown(stream_valid))
            unknown = {unknown, " stream_valid"};
        if ($isunknown(stream_frame))
            unknown = {unknown, " stream_frame"};
        if ($isunknown(stream_data))
            unknown = {unknown, " stream_data"};
        if ($isunknown(apb_pready))
            unknown = {unknown, " apb_pready"};
        if ($isunknown(apb_pslverr))
            unknown = {unknown, " apb_pslverr"};
        if ($isunknown(apb_prdata))
            unknown = {unknown, " apb_prdata"};
        if (unknown != "" && errors < MAX_ERRORS) begin
            errors++;
            $error("at %0t ns on %s: unknown%s", $realtime, clock_name, unknown);
        end
    endfunction

    always @(negedge clk_tp)
        if (checking)
            check_outputs("clk_tp");

    always @(negedge pclk)
        if (checking)
            check_outputs("pclk");

    // APB read, driven on the falling edge of pclk
    task automatic apb_read(logic [15:0] address);
        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_paddr   = address;
        apb_pwrite  = 1'b0;
        @(negedge pclk);
        apb_penable = 1'b1;
        for (int wait_cycles = 0; wait_cycles < 60 && apb_pready !== 1'b1; wait_cycles++)
            @(negedge pclk);
        if (apb_pready !== 1'b1 && errors < MAX_ERRORS) begin
            errors++;
            $error("read of %04h: no PREADY", address);
        end
        $display("read %04h: %08h%s", address, apb_prdata, apb_pslverr ? " error" : "");
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    // Registers read after the reset: global ones, one of each channel word and an unmapped address
    logic [15:0] addresses [] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0020, 16'h002C,
                                  16'h1000, 16'h1004, 16'h1008, 16'h100C, 16'h15FC, 16'h1600};

    initial begin
        // Both resets at the specification's minimum length, with both clocks running
        #1.0;
        rst_tp_n = 1'b0;
        presetn  = 1'b0;
        #(RESET_PCLK_CYCLES * PCLK_PERIOD_NS);

        // The resets have acted by their last cycle
        @(negedge pclk);
        checking = 1;
        #(PCLK_PERIOD_NS / 4.0);
        rst_tp_n = 1'b1;
        presetn  = 1'b1;

        repeat (16) @(negedge pclk);
        foreach (addresses[i])
            apb_read(addresses[i]);
        repeat (40) @(negedge clk_tp);

        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d checks found unknown outputs", errors);
            $fatal(1, "unknown outputs after reset");
        end
        $finish;
    end

endmodule
