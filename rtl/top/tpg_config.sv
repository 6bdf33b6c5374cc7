// clk_tp half of the configuration path. A request from the APB slave is
// taken when its synchronized level rises, the held address and data are read
// in that one cycle, and the access goes either to a global register here or
// out on the registered configuration bus to the tiles. The acknowledge rises
// when the access is done and falls after the request has fallen.
module tpg_config (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         request,
    output logic         acknowledge,
    output logic [31:0]  read_data,
    input  logic         held_write,
    input  logic         held_error,
    input  logic [10:0]  held_address,
    input  logic [10:0]  held_link_address,
    input  logic [31:0]  held_write_data,
    input  logic [11:0]  status_started,
    input  logic [11:0]  status_lost,
    input  logic         status_running,
    input  logic [15:0]  status_dropped,
    input  logic         test_busy,
    input  logic         none_taken,
    output logic         test_start,
    output logic [3:0]   test_read,
    input  logic [31:0]  test_read_data,
    output logic         refused,
    output logic [11:0]  link_enable,
    output logic         resync_align,
    output logic         resync_finish,
    output logic [3:0]   prompt_shift,
    output logic [3:0]   deep_shift,
    output logic [7:0]   late_fraction,
    output logic         cfg_write,
    output logic         cfg_read,
    output logic [3:0]   cfg_select,
    output logic [7:0]   cfg_addr,
    output logic [31:0]  cfg_wdata,
    input  logic [127:0] cfg_rdata,
    output logic [11:0]  threshold_write
);

    localparam logic [31:0] ID_VALUE = 32'h5450_4701;

    logic        request_seen;
    logic        read_wait1;
    logic        read_wait2;
    logic        read_busy;
    logic        start;
    logic        accepted;
    logic        tile_access;
    logic        tile_start;
    logic        tile_read_start;
    logic        test_access;
    logic        test_read_start;
    logic        reading_test;
    logic        test_read_now;
    logic        resync_write;
    logic        refuse;
    logic        global_access;
    logic        global_read;
    logic        control_write;
    logic        finish_write;
    logic        done_now;
    logic [2:0]  register_index;
    logic [5:0]  tower;
    logic [1:0]  tile_index;
    logic [2:0]  tile_base;
    logic [2:0]  lane;
    logic [7:0]  cfg_addr_next;
    logic [3:0]  cfg_select_next;
    logic [31:0] global_value;
    logic [31:0] tile_value;
    logic        control_clock;
    logic        finish_clock;
    logic        read_data_clock;
    logic        bus_clock;
    logic        bus_data_clock;

    // request
    tpg_sync2 #(
        .RESET_VALUE(1'b0)
    ) u_request_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(request),
        .sync_out(request_seen)
    );

    assign read_busy = cfg_read | test_read_now | read_wait1 | read_wait2;
    assign start     = request_seen & ~acknowledge & ~read_busy;

    // decode
    assign register_index  = held_address[2:0];
    assign tile_access     = held_address[10] | held_address[3];
    assign test_access     = ~tile_access & held_address[4];
    assign global_access   = ~tile_access & ~held_address[4];
    assign tile_start      = accepted & tile_access;
    assign tile_read_start = tile_start & ~held_write;
    assign test_read_start = accepted & test_access & ~held_write;
    assign global_read     = accepted & global_access & ~held_write;
    assign control_write   = accepted & global_access & held_write & (register_index == 3'd1);
    assign finish_write    = accepted & global_access & held_write & (register_index == 3'd4);
    assign done_now        = start & ~tile_read_start & ~test_read_start;

    // A memory test start is refused while a run is busy or a link is taken, and so is a resync during a
    // run, since the test owns both ports of every SRAM.
    assign resync_write = global_access & held_write & (register_index == 3'd1) & held_write_data[16];
    assign refuse       = ((test_access & held_write) & (test_busy | ~none_taken)) | (resync_write & test_busy);
    assign accepted     = start & ~held_error & ~refuse;

    // A GAIN write also loads the threshold copy of the tower's link, at the
    // edge that loads the configuration bus register. The link is decoded
    // from the slave's second copy of the address, since a decode gate shared
    // with the tile decode above was placed between this block and the links
    // and slowed both.
    always_comb begin
        for (int link = 0; link < 12; link++) begin
            threshold_write[link] = tile_start & held_write & held_link_address[10]
                                    & (held_link_address[1:0] == 2'd1) & (held_link_address[9:5] == 5'(link));
        end
    end

    // handshake and tile read wait
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            read_wait1  <= 1'b0;
            read_wait2  <= 1'b0;
        end else begin
            acknowledge <= done_now | read_wait2 | (acknowledge & request_seen);
            read_wait1  <= cfg_read | test_read_now;
            read_wait2  <= read_wait1;
        end
    end

    // The refusal is loaded with the acknowledge at every access and held until the next one, and the slave
    // reads it after the acknowledge synchronizer. No reset: the slave sees rst_tp_n only two or three pclk
    // cycles after it falls, and may read this register in that time.
    always_ff @(posedge clk) begin
        if (start) begin
            refused <= refuse & ~held_error;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading_test <= 1'b0;
        end else if (start) begin
            reading_test <= test_read_start;
        end
    end

    // One read strobe for each register, so that the controller needs no copy of the address. The strobes
    // cross to the spine, so the read wait here runs from a copy of its own.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_start    <= 1'b0;
            test_read     <= 4'd0;
            test_read_now <= 1'b0;
        end else begin
            test_start    <= accepted & test_access & held_write;
            test_read     <= {4{test_read_start}} & (4'd1 << held_address[1:0]);
            test_read_now <= test_read_start;
        end
    end

    // CONTROL
    // The settings gates are open during reset as well. A simulator whose
    // reset is low from time zero sees no reset edge, and the gated clock then
    // is the only event that loads the reset values.
    tpg_clock_gate u_control_gate (
        .clk        (clk),
        .enable     (control_write | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (control_clock)
    );

    always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            link_enable <= 12'hFFF;
        end else begin
            link_enable <= held_write_data[11:0];
        end
    end

    // One resync register for the link side and one for the east strip, so that
    // neither copy drives a wire across the whole die. Both load the same value.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync_align  <= 1'b0;
            resync_finish <= 1'b0;
        end else begin
            resync_align  <= control_write & held_write_data[16];
            resync_finish <= control_write & held_write_data[16];
        end
    end

    // FINISH
    tpg_clock_gate u_finish_gate (
        .clk        (clk),
        .enable     (finish_write | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (finish_clock)
    );

    always_ff @(posedge finish_clock or negedge rst_n) begin
        if (!rst_n) begin
            prompt_shift  <= 4'd2;
            deep_shift    <= 4'd2;
            late_fraction <= 8'h40;
        end else begin
            prompt_shift  <= held_write_data[3:0];
            deep_shift    <= held_write_data[7:4];
            late_fraction <= held_write_data[15:8];
        end
    end

    // read data
    always_comb begin
        case (register_index)
            3'd0:    global_value = ID_VALUE;
            3'd1:    global_value = {20'd0, link_enable};
            3'd2:    global_value = {status_running, 3'd0, status_lost, 4'd0, status_started};
            3'd3:    global_value = {16'd0, status_dropped};
            3'd4:    global_value = {16'd0, late_fraction, deep_shift, prompt_shift};
            default: global_value = 32'd0;
        endcase
    end

    // a tile without cfg_select returns 0
    assign tile_value = cfg_rdata[31:0] | cfg_rdata[63:32] | cfg_rdata[95:64] | cfg_rdata[127:96];

    tpg_clock_gate u_read_data_gate (
        .clk        (clk),
        .enable     (global_read | read_wait2),
        .test_enable(scan_en),
        .gated_clk  (read_data_clock)
    );

    // No reset here: pclk may still be sampling this register when rst_tp_n
    // falls, and a clear at that moment could return a wrong or metastable word.
    always_ff @(posedge read_data_clock) begin
        if (read_wait2) begin
            read_data <= reading_test ? test_read_data : tile_value;
        end else begin
            read_data <= global_value;
        end
    end

    // tower to tile and lane
    assign tower = held_address[9:4];

    // The lane is below 6, so tower minus the tile's first tower is exact in
    // three bits: 6, 12 and 18 are 6, 4 and 2 modulo 8.
    always_comb begin
        if (tower >= 6'd18) begin
            tile_index = 2'd3;
            tile_base  = 3'd2;
        end else if (tower >= 6'd12) begin
            tile_index = 2'd2;
            tile_base  = 3'd4;
        end else if (tower >= 6'd6) begin
            tile_index = 2'd1;
            tile_base  = 3'd6;
        end else begin
            tile_index = 2'd0;
            tile_base  = 3'd0;
        end
    end

    assign lane = tower[2:0] - tile_base;

    // Windows go to every tile whatever the select says, and read back from tile 0
    always_comb begin
        if (held_address[10]) begin
            cfg_addr_next   = {1'b0, lane, held_address[3:0]};
            cfg_select_next = 4'b0001 << tile_index;
        end else begin
            cfg_addr_next   = {6'b100000, held_address[1:0]};
            cfg_select_next = 4'b0001;
        end
    end

    // configuration bus
    tpg_clock_gate u_bus_gate (
        .clk        (clk),
        .enable     (tile_start),
        .test_enable(scan_en),
        .gated_clk  (bus_clock)
    );

    always_ff @(posedge bus_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_addr   <= 8'd0;
            cfg_select <= 4'd0;
        end else begin
            cfg_addr   <= cfg_addr_next;
            cfg_select <= cfg_select_next;
        end
    end

    tpg_clock_gate u_bus_data_gate (
        .clk        (clk),
        .enable     (tile_start & held_write),
        .test_enable(scan_en),
        .gated_clk  (bus_data_clock)
    );

    always_ff @(posedge bus_data_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_wdata <= 32'd0;
        end else begin
            cfg_wdata <= held_write_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_write <= 1'b0;
            cfg_read  <= 1'b0;
        end else begin
            cfg_write <= tile_start & held_write;
            cfg_read  <= tile_read_start;
        end
    end

endmodule
