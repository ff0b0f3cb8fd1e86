// Pipeline registers in the north band between the west strip and the east region.
module vattern_north_band (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        west_accept,
    input  wire        west_event_reset,
    input  wire        west_strobe_error,
    input  wire        west_locked,
    input  wire [9:0]  west_crossing_index,
    input  wire [11:0] west_bunch_number,
    input  wire [9:0]  west_crossings_since_start,
    input  wire        east_run,
    output reg         east_accept,
    output reg         east_event_reset,
    output reg         east_strobe_error,
    output reg         east_locked,
    output reg  [9:0]  east_crossing_index,
    output reg  [11:0] east_bunch_number,
    output reg  [9:0]  east_crossings_since_start,
    output reg         west_run
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            east_accept <= 1'b0;
            east_event_reset <= 1'b0;
            east_strobe_error <= 1'b0;
            east_locked <= 1'b0;
            east_crossing_index <= 10'h3ff;
            east_bunch_number <= 12'd0;
            east_crossings_since_start <= 10'd0;
            west_run <= 1'b0;
        end else begin
            east_accept <= west_accept;
            east_event_reset <= west_event_reset;
            east_strobe_error <= west_strobe_error;
            east_locked <= west_locked;
            east_crossing_index <= west_crossing_index;
            east_bunch_number <= west_bunch_number;
            east_crossings_since_start <= west_crossings_since_start;
            west_run <= east_run;
        end
    end

endmodule
