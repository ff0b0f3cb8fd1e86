// APB slave and the pclk side of the register handshake.
module vattern_apb (
    input  wire        pclk,
    input  wire        presetn,             // synchronized pclk reset
    input  wire        scan_en,
    input  wire        clk_reset_n,         // synchronized clk reset, seen through sync_2ff
    input  wire        apb_psel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        apb_penable,         // a transfer starts in its setup cycle
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,           // bits [1:0] are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output reg         request,
    output reg  [9:0]  request_address,     // word address, held without reset
    output reg         request_write,
    output reg  [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire [31:0] response_rdata,
    input  wire        response_error
);

    // SYNCHRONIZERS
    // The clk reset state is followed without a reset of its own, so the first
    // access after a pclk reset already sees the clk domain as it is.
    wire clk_running;
    wire acknowledge_seen;

    sync_2ff u_clk_reset_sync (
        .clk      (pclk),
        .rst_n    (1'b1),
        .data_in  (clk_reset_n),
        .data_out (clk_running)
    );

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clk      (pclk),
        .rst_n    (presetn),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // HANDSHAKE
    // An access starts in its setup cycle, so a refused one ends in its first
    // access cycle. A new request waits until the last acknowledge is seen low.
    wire access_open = apb_psel & ~apb_pready;
    wire refuse = ~clk_running & (access_open | request);
    wire start = access_open & ~request & clk_running & ~acknowledge_seen;
    wire finish = request & clk_running & acknowledge_seen;
    wire complete = refuse | finish;

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            if (start) begin
                request <= 1'b1;
            end else if (complete) begin
                request <= 1'b0;
            end
            apb_pready <= complete;
            apb_pslverr <= refuse | (finish & response_error);
        end
    end

    // HELD REQUEST
    wire request_clk;

    clock_gate u_request_gate (
        .clk         (pclk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        request_address <= apb_paddr[11:2];
        request_write <= apb_pwrite;
        request_wdata <= apb_pwdata;
    end

    // READ DATA
    wire read_clk;

    clock_gate u_read_gate (
        .clk         (pclk),
        .enable      (complete),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge presetn) begin
        if (!presetn) begin
            apb_prdata <= 32'd0;
        end else begin
            apb_prdata <= finish ? response_rdata : 32'd0;
        end
    end

endmodule
