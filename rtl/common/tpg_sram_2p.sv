// Two-port 256x32 SRAM: port A writes, port B reads
module tpg_sram_2p (
    input  logic        clk,
    input  logic        scan_mode,
    input  logic        test_select,
    input  logic        test_write,
    input  logic        test_read,
    input  logic [7:0]  test_addr,
    input  logic [31:0] test_data,
    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data
);

    logic        write_access;
    logic        read_access;
    logic [7:0]  port_a_addr;
    logic [31:0] port_a_data;
    logic [7:0]  port_b_addr;

    // The memory test takes the functional pins ahead of their hold cells, so that it tests them too.
    // Memory enables are held low under scan so that shifting never touches the array.
    assign write_access = (test_select ? test_write : write_enable) & ~scan_mode;
    assign read_access  = (test_select ? test_read : read_enable) & ~scan_mode;
    assign port_a_addr  = test_select ? test_addr : write_addr;
    assign port_a_data  = test_select ? test_data : write_data;
    assign port_b_addr  = test_select ? test_addr : read_addr;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_access),
        .A_WEN       (write_access),
        .A_REN       (1'b0),
        .A_ADDR      (port_a_addr),
        .A_DIN       (port_a_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read_access),
        .B_WEN       (1'b0),
        .B_REN       (read_access),
        .B_ADDR      (port_b_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
