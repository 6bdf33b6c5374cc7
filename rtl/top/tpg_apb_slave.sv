// APB4 slave on pclk. Each access is decoded here, its address and write data
// are held, and a four-phase request and acknowledge carries it to the clk_tp
// side. The clk_tp reset is seen only through a synchronizer, so while that
// side is in reset every access ends at once with PSLVERR on a pclk edge.
module tpg_apb_slave (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        psel,
    // Every access is taken from its setup phase on, so penable is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        pwrite,
    input  logic [15:0] paddr,
    input  logic [31:0] pwdata,
    input  logic [3:0]  pstrb,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    input  logic        tp_rst_n,
    input  logic        tp_refused,
    output logic        request,
    input  logic        acknowledge,
    input  logic [31:0] tp_read_data,
    output logic        held_write,
    output logic        held_error,
    output logic [10:0] held_address,
    output logic [10:0] held_link_address,
    output logic [31:0] held_write_data
);

    typedef enum logic [1:0] {
        DRAIN = 2'd0,
        IDLE  = 2'd1,
        LOAD  = 2'd2,
        WAIT  = 2'd3
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        request_next;
    logic        tp_alive;
    logic        tp_alive_delay1;
    logic        tp_alive_delay2;
    logic        tp_ready;
    logic        ack_seen;
    logic        access;
    logic        load;
    logic        respond;
    logic        respond_error;
    logic [3:0]  register_index;
    logic        global_page;
    logic        channel_page;
    logic        test_page;
    logic        global_mapped;
    logic        read_only;
    logic        access_error;
    logic        held_clock;
    logic        held_data_clock;
    logic        read_data_clock;
    logic [31:0] read_data_next;

    // clk_tp reset state and acknowledge
    // Both synchronizers reset to 1. Right after presetn the slave waits in
    // DRAIN until the acknowledge reads low, and by then both hold real values,
    // so a running clk_tp side is never taken for one in reset. A release that
    // is seen later still gets its two cycles of PSLVERR, since the delay
    // flops have followed the synchronizer low.
    tpg_sync2 #(
        .RESET_VALUE(1'b1)
    ) u_tp_alive_sync (
        .clk     (pclk),
        .rst_n   (rst_n),
        .async_in(tp_rst_n),
        .sync_out(tp_alive)
    );

    tpg_sync2 #(
        .RESET_VALUE(1'b1)
    ) u_ack_sync (
        .clk     (pclk),
        .rst_n   (rst_n),
        .async_in(acknowledge),
        .sync_out(ack_seen)
    );

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            tp_alive_delay1 <= 1'b1;
            tp_alive_delay2 <= 1'b1;
        end else begin
            tp_alive_delay1 <= tp_alive;
            tp_alive_delay2 <= tp_alive_delay1;
        end
    end

    assign tp_ready = tp_alive & tp_alive_delay1 & tp_alive_delay2;

    // address decode
    assign register_index = paddr[5:2];
    assign global_page    = (paddr[15:12] == 4'h0) & (paddr[11:6] == 6'd0);
    assign channel_page   = (paddr[15:12] == 4'h1) & (paddr[11:6] < 6'd24);
    assign test_page      = (paddr[15:12] == 4'h0) & (paddr[11:6] == 6'd1) & (register_index[3:2] == 2'b00);
    assign global_mapped  = global_page & ((register_index <= 4'd4) | (register_index[3:2] == 2'b10));
    assign read_only      = (global_page & ((register_index == 4'd0) | (register_index == 4'd2) | (register_index == 4'd3)))
                          | (test_page & (register_index[1:0] != 2'd0));
    assign access_error   = (paddr[1:0] != 2'd0)
                          | ~(global_mapped | channel_page | test_page)
                          | (pwrite & read_only)
                          | (pwrite & (pstrb != 4'hF));

    // transfer control
    assign access = psel & ~pready;

    always_comb begin
        state_next    = state;
        request_next  = request;
        load          = 1'b0;
        respond       = 1'b0;
        respond_error = 1'b0;
        case (state)
            DRAIN: begin
                if (!ack_seen) begin
                    state_next = IDLE;
                end
            end
            IDLE: begin
                if (access && tp_ready) begin
                    load       = 1'b1;
                    state_next = LOAD;
                end
            end
            LOAD: begin
                if (tp_ready) begin
                    request_next = 1'b1;
                    state_next   = WAIT;
                end else begin
                    state_next = IDLE;
                end
            end
            WAIT: begin
                if (!tp_ready) begin
                    request_next = 1'b0;
                    state_next   = DRAIN;
                end else if (ack_seen) begin
                    request_next  = 1'b0;
                    respond       = 1'b1;
                    respond_error = held_error | tp_refused;
                    state_next    = DRAIN;
                end
            end
            default: begin
                state_next = DRAIN;
            end
        endcase
        // clk_tp in reset: end the access at once, and abort a pending one
        if (access && !tp_ready) begin
            respond       = 1'b1;
            respond_error = 1'b1;
        end
    end

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= DRAIN;
            request <= 1'b0;
            pready  <= 1'b0;
            pslverr <= 1'b0;
        end else begin
            state   <= state_next;
            request <= request_next;
            pready  <= respond;
            pslverr <= respond & respond_error;
        end
    end

    // Held request. No reset: presetn must not change what the clk_tp side
    // may be sampling, so a write it has seen completes with these values.
    tpg_clock_gate u_held_gate (
        .clk        (pclk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (held_clock)
    );

    // The links' threshold copies decode their own copy of the address, so
    // that no decode gate is shared between the configuration block and the
    // links across the die
    always_ff @(posedge held_clock) begin
        held_write        <= pwrite;
        held_error        <= access_error;
        held_address      <= paddr[12:2];
        held_link_address <= paddr[12:2];
    end

    tpg_clock_gate u_held_data_gate (
        .clk        (pclk),
        .enable     (load & pwrite),
        .test_enable(scan_en),
        .gated_clk  (held_data_clock)
    );

    always_ff @(posedge held_data_clock) begin
        held_write_data <= pwdata;
    end

    // read data, 0 outside the completing cycle and on errors
    assign read_data_next = (respond & ~respond_error & ~held_write) ? tp_read_data : 32'd0;

    // open during reset, so that PRDATA is cleared also in a simulation whose
    // reset is low from time zero
    tpg_clock_gate u_read_data_gate (
        .clk        (pclk),
        .enable     (respond | pready | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (read_data_clock)
    );

    always_ff @(posedge read_data_clock or negedge rst_n) begin
        if (!rst_n) begin
            prdata <= 32'd0;
        end else begin
            prdata <= read_data_next;
        end
    end

endmodule
