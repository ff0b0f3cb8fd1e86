// Input capture and crossing alignment in the west strip.
module vattern_capture (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [143:0] adc_sample,
    input  wire [11:0]  adc_gain,
    input  wire         ttc_strobe,
    input  wire         ttc_l0a,
    input  wire         ttc_bcr,
    input  wire         ttc_ecr,
    input  wire         run_request,            // CONTROL.RUN from the north band
    output wire [155:0] sample_groups,          // west input register
    output reg          sample_strobe,
    output reg          sample_run,
    output reg          accept,
    output reg          event_reset,
    output reg          strobe_error,
    output reg          locked,
    output reg  [9:0]   crossing_index,
    output reg  [11:0]  bunch_number,
    output reg  [9:0]   crossings_since_start
);

    genvar slot;
    genvar lane;

    // TTC PIN REGISTERS
    reg strobe_pin;
    reg l0a_pin;
    reg bcr_pin;
    reg ecr_pin;
    reg run_west;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_pin <= 1'b0;
            l0a_pin <= 1'b0;
            bcr_pin <= 1'b0;
            ecr_pin <= 1'b0;
            run_west <= 1'b0;
        end else begin
            strobe_pin <= ttc_strobe;
            l0a_pin <= ttc_l0a;
            bcr_pin <= ttc_bcr;
            ecr_pin <= ttc_ecr;
            run_west <= run_request;
        end
    end

    // PHASE COUNTER AND STROBE CHECK
    reg [1:0] phase_count;
    reg [2:0] strobe_gap;       // cycles since the last strobe, stops at 4

    wire [1:0] phase = strobe_pin ? 2'd0 : phase_count;
    wire       phase_zero = (phase == 2'd0);
    wire       strobe_regular = locked & (strobe_gap == 3'd3);
    wire       strobe_fault = strobe_pin & ~strobe_regular;
    wire       run_next = run_west & ~strobe_fault;

    // The counter leaves reset at 1, so the first crossing reaches lane 0 after
    // the lanes' own reset synchronizers have released.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_count <= 2'd1;
            strobe_gap <= 3'd4;
            locked <= 1'b0;
            strobe_error <= 1'b0;
        end else begin
            phase_count <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            if (strobe_pin) begin
                strobe_gap <= 3'd1;
            end else if (strobe_gap != 3'd4) begin
                strobe_gap <= strobe_gap + 3'd1;
            end
            locked <= locked | strobe_pin;
            strobe_error <= strobe_pin & locked & ~strobe_regular;
        end
    end

    // WEST INPUT REGISTER
    // Field j of every group is loaded in phase j through its own clock gate.
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : field
            wire gated_clk;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (phase == slot),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            reg [51:0] value;     // lane p in bits [13p+12:13p]

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 52'd0;
                end else begin
                    value <= {adc_gain[9 + slot], adc_sample[12 * (9 + slot) +: 12],
                              adc_gain[6 + slot], adc_sample[12 * (6 + slot) +: 12],
                              adc_gain[3 + slot], adc_sample[12 * (3 + slot) +: 12],
                              adc_gain[slot], adc_sample[12 * slot +: 12]};
                end
            end

            for (lane = 0; lane < 4; lane = lane + 1) begin : group
                assign sample_groups[39 * lane + 13 * slot +: 13] = value[13 * lane +: 13];
            end
        end
    endgenerate

    // CROSSING MARKERS
    // A strobe fault clears the run bit of the crossing it starts, and the first
    // strobe after reset counts as one because the free-running crossings before
    // it were not aligned to the ADC. The crossing count restarts at a run start
    // and at every strobe error after the lock, so every target before the
    // crossing that a faulting strobe begins is flagged invalid, whatever RUN.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_strobe <= 1'b0;
            sample_run <= 1'b0;
            crossing_index <= 10'h3ff;
            bunch_number <= 12'd0;
            crossings_since_start <= 10'd0;
        end else begin
            sample_strobe <= phase_zero;
            if (phase_zero) begin
                sample_run <= run_next;
                crossing_index <= crossing_index + 10'd1;
                if ((strobe_pin & bcr_pin) | (bunch_number == 12'd3563)) begin
                    bunch_number <= 12'd0;
                end else begin
                    bunch_number <= bunch_number + 12'd1;
                end
                if ((run_next & ~sample_run) | (strobe_pin & locked & ~strobe_regular)) begin
                    crossings_since_start <= 10'd0;
                end else if (crossings_since_start != 10'h3ff) begin
                    crossings_since_start <= crossings_since_start + 10'd1;
                end
            end
        end
    end

    // ACCEPT AND EVENT COUNTER RESET
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept <= 1'b0;
            event_reset <= 1'b0;
        end else begin
            accept <= strobe_pin & l0a_pin;
            event_reset <= strobe_pin & ecr_pin;
        end
    end

endmodule
