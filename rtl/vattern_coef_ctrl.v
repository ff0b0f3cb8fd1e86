// Coefficient controller at the east end of the request and response chains.
module vattern_coef_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        command_start,
    input  wire        command_write,
    input  wire [1:0]  command_lane,
    input  wire [1:0]  command_target,
    input  wire [7:0]  command_address,
    input  wire [63:0] command_wdata,
    output wire        command_done,
    output reg  [63:0] read_data,           // COEF_RDATA
    output wire [77:0] coef_request,        // to lane 3 coef_req_in
    input  wire [64:0] coef_response        // from lane 3 coef_resp_out
);

    // REQUEST
    // Only the valid bit has a reset. The fields are loaded once per command
    // and reach the lanes' SRAM write ports.
    reg        request_valid;
    reg [76:0] request_fields;
    reg        waiting;
    reg        reading;

    wire request_clk;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (command_start),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        request_fields <= {command_write, command_lane, command_target, command_address, command_wdata};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            waiting <= 1'b0;
            reading <= 1'b0;
        end else begin
            request_valid <= command_start;
            if (command_start) begin
                waiting <= 1'b1;
                reading <= ~command_write;
            end else if (command_done) begin
                waiting <= 1'b0;
            end
        end
    end

    assign coef_request = {request_valid, request_fields};

    // RESPONSE
    assign command_done = waiting & coef_response[64];

    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (command_done & reading),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 64'd0;
        end else begin
            read_data <= coef_response[63:0];
        end
    end

endmodule
