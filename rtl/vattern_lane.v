// Lane partition of Vattern-DSP, three interleaved channels per lane.
module vattern_lane #(
    parameter TAPS = 5
) (
    input  wire         clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_n,      // also sampled by the SRAM reset synchronizer
    /* verilator lint_on SYNCASYNCNET */
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   lane_id,
    input  wire [155:0] sample_in,
    input  wire         sample_strobe_in,
    input  wire         sample_run_in,
    output wire [116:0] sample_out,
    output wire         sample_strobe_out,
    output wire         sample_run_out,
    input  wire [143:0] energy_in,
    output wire [191:0] energy_out,
    output wire         energy_strobe_out,
    output wire         energy_valid_out,
    input  wire [77:0]  coef_req_in,
    output wire [77:0]  coef_req_out,
    input  wire [64:0]  coef_resp_in,
    output wire [64:0]  coef_resp_out,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [6:0]   scan_in,    // chains are stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [6:0]   scan_out
);

    genvar index;

    // RESETS
    wire reset_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (reset_n)
    );

    // SRAM control registers take the reset through their D inputs only, so an
    // asynchronous reset can never move an SRAM pin between clock edges. The
    // registers in the fan-in of their D inputs are cleared through D from the
    // same copy, so no input of an SRAM pin register moves between edges either.
    wire sram_reset_n;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_sram_reset_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (rst_n),
        .data_out (sram_reset_n)
    );

    // INPUT REGISTERS AND HOPS
    // The sample hop and the lane number feed SRAM addresses and enables, so
    // they are cleared through D.
    reg [155:0] sample_hop;
    reg         sample_strobe_hop;
    reg         sample_run_hop;
    reg [143:0] energy_hop;
    reg [64:0]  response_hop;
    reg [1:0]   lane_number;

    always @(posedge clk) begin
        if (!sram_reset_n) begin
            sample_hop <= 156'd0;
            sample_strobe_hop <= 1'b0;
            sample_run_hop <= 1'b0;
            lane_number <= 2'd0;
        end else begin
            sample_hop <= sample_in;
            sample_strobe_hop <= sample_strobe_in;
            sample_run_hop <= sample_run_in;
            lane_number <= lane_id;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            energy_hop <= 144'd0;
            response_hop <= 65'd0;
        end else begin
            energy_hop <= energy_in;
            response_hop <= coef_resp_in;
        end
    end

    assign sample_out = sample_hop[155:39];
    assign sample_strobe_out = sample_strobe_hop;
    assign sample_run_out = sample_run_hop;

    // The request's address and data fields have no reset, only its valid bit,
    // which is cleared through D
    reg        request_valid;
    reg [76:0] request_fields;

    always @(posedge clk) begin
        request_valid <= sram_reset_n & coef_req_in[77];
    end

    always @(posedge clk) begin
        request_fields <= coef_req_in[76:0];
    end

    assign coef_req_out = {request_valid, request_fields};

    // COMMAND DECODE
    wire        request_write = request_fields[76];
    wire [1:0]  request_lane = request_fields[75:74];
    wire [1:0]  request_target = request_fields[73:72];
    wire [7:0]  request_address = request_fields[71:64];
    wire [63:0] request_data = request_fields[63:0];

    reg [10:2] run_stage;       // run bit of the sample in each cycle

    wire command = request_valid & (request_lane == lane_number);
    wire run_active = sample_run_hop | run_stage[2] | run_stage[3];
    wire sram_command = command & (request_target != 2'd3) & ~run_active;
    wire register_command = command & (request_target == 2'd3);

    wire taps_a_command = sram_command & (request_target == 2'd0);
    wire taps_b_command = sram_command & (request_target == 2'd1);
    wire coef_command = sram_command & (request_target == 2'd2);

    // LANE REGISTERS
    wire [14:0] phase_bins;     // slot j in bits [5j+4:5j]
    wire [71:0] gain_scales;    // slot j, gain g in bits [24j+12g+11:24j+12g]

    generate
        for (index = 0; index < 3; index = index + 1) begin : phase_register
            wire gated_clk;
            reg [4:0] value;

            // The phase bins select SRAM addresses, so they are cleared through D
            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (~sram_reset_n | (register_command & request_write & (request_address == index))),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= sram_reset_n ? request_data[4:0] : 5'd0;
            end

            assign phase_bins[5*index+4:5*index] = value;
        end

        for (index = 0; index < 6; index = index + 1) begin : gain_register
            wire gated_clk;
            reg [11:0] value;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (register_command & request_write & (request_address == 4 + index)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge reset_n) begin
                if (!reset_n) begin
                    value <= 12'd64;
                end else begin
                    value <= request_data[11:0];
                end
            end

            assign gain_scales[12*index+11:12*index] = value;
        end
    endgenerate

    reg [11:0] register_value;

    always @(*) begin
        case (request_address)
            8'd0: register_value = {7'd0, phase_bins[4:0]};
            8'd1: register_value = {7'd0, phase_bins[9:5]};
            8'd2: register_value = {7'd0, phase_bins[14:10]};
            8'd4: register_value = gain_scales[11:0];
            8'd5: register_value = gain_scales[23:12];
            8'd6: register_value = gain_scales[35:24];
            8'd7: register_value = gain_scales[47:36];
            8'd8: register_value = gain_scales[59:48];
            8'd9: register_value = gain_scales[71:60];
            default: register_value = 12'd0;
        endcase
    end

    wire register_read_clk;
    reg [11:0] register_read_data;

    clock_gate u_register_read_gate (
        .clk         (clk),
        .enable      (register_command & ~request_write),
        .test_enable (scan_en),
        .gated_clk   (register_read_clk)
    );

    always @(posedge register_read_clk) begin
        register_read_data <= register_value;
    end

    // SLOT SELECT
    // Slot 3 marks an empty cycle and holds from reset until the first strobe,
    // so no energy field or strobe is produced by cycles that carry no sample.
    reg [1:0] slot_next;

    wire [1:0] slot = sample_strobe_hop ? 2'd0 : slot_next;

    always @(posedge clk) begin
        if (!sram_reset_n) begin
            slot_next <= 2'd3;
        end else begin
            slot_next <= {slot[0], slot[1] ~^ slot[0]};
        end
    end

    reg [12:0] field;
    reg [4:0]  phase_bin;

    always @(*) begin
        case (slot)
            2'd1: field = sample_hop[25:13];
            2'd2: field = sample_hop[38:26];
            default: field = sample_hop[12:0];
        endcase
    end

    always @(*) begin
        case (slot)
            2'd1: phase_bin = phase_bins[9:5];
            2'd2: phase_bin = phase_bins[14:10];
            default: phase_bin = phase_bins[4:0];
        endcase
    end

    wire [7:0] sample_address = {slot, field[12], phase_bin};

    // VALID
    // Consecutive run crossings, counted up to TAPS, including the one in progress
    localparam [3:0] FULL_HISTORY = TAPS[3:0];

    reg [3:0] run_crossings;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            run_crossings <= 4'd0;
        end else if (!sample_run_hop) begin
            run_crossings <= 4'd0;
        end else if (sample_strobe_hop && (run_crossings != FULL_HISTORY)) begin
            run_crossings <= run_crossings + 4'd1;
        end
    end

    wire history_full = sample_strobe_hop ? (run_crossings >= FULL_HISTORY - 4'd1) : (run_crossings == FULL_HISTORY);
    wire sample_valid = sample_run_hop & history_full;

    // An early strobe ends a crossing cut short. Its slots already in the
    // pipeline lose their valid bit, so a crossing without all three slots is
    // never marked valid.
    wire short_one = sample_strobe_hop & (slot_next == 2'd1);
    wire short_two = sample_strobe_hop & (slot_next == 2'd2);

    // CONTROL PIPELINE
    reg [13:2] valid_stage;
    reg [23:0] slot_line;       // slot of cycle k in bits [2k-3:2k-4]

    // The run stages enable the SRAMs, so they are cleared through D
    always @(posedge clk) begin
        if (!sram_reset_n) begin
            run_stage <= 9'd0;
        end else begin
            run_stage <= {run_stage[9:2], sample_run_hop};
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_stage <= 12'd0;
            slot_line <= {24{1'b1}};
        end else begin
            valid_stage[2] <= sample_valid;
            valid_stage[3] <= valid_stage[2] & ~(short_one | short_two);
            valid_stage[4] <= valid_stage[3] & ~short_two;
            valid_stage[13:5] <= valid_stage[12:4];
            slot_line <= {slot_line[21:0], slot};
        end
    end

    wire [1:0] slot_4 = slot_line[5:4];
    wire [1:0] slot_13 = slot_line[23:22];

    // SAMPLE PIPELINE
    reg [11:0] sample_2;
    reg [11:0] sample_3;
    reg [11:0] sample_4;
    reg        gain_2;
    reg        gain_3;
    reg        gain_4;
    reg [7:0]  taps_address_2;
    reg [7:0]  taps_address_3;

    always @(posedge clk) begin
        sample_2 <= field[11:0];
        sample_3 <= sample_2;
        sample_4 <= sample_3;
        gain_2 <= field[12];
        gain_3 <= gain_2;
        gain_4 <= gain_3;
        taps_address_2 <= sample_address;
        taps_address_3 <= taps_address_2;
    end

    // SRAM INTERFACE REGISTERS
    // The taps SRAMs are addressed two cycles after the coefficient SRAM, so
    // the taps reach the FIR together with x.
    reg [7:0] coef_address;
    reg       coef_enable;
    reg       coef_read;
    reg       coef_write;
    reg [7:0] taps_a_address;
    reg       taps_a_enable;
    reg       taps_a_read;
    reg       taps_a_write;
    reg [7:0] taps_b_address;
    reg       taps_b_enable;
    reg       taps_b_read;
    reg       taps_b_write;

    always @(posedge clk) begin
        coef_address <= sram_command ? request_address : sample_address;
        coef_enable <= sram_reset_n & (sample_run_hop | coef_command);
        coef_read <= sram_reset_n & (sample_run_hop | coef_command & ~request_write);
        coef_write <= sram_reset_n & coef_command & request_write;

        taps_a_address <= sram_command ? request_address : taps_address_3;
        taps_a_enable <= sram_reset_n & (run_stage[3] | taps_a_command);
        taps_a_read <= sram_reset_n & (run_stage[3] | taps_a_command & ~request_write);
        taps_a_write <= sram_reset_n & taps_a_command & request_write;

        taps_b_address <= sram_command ? request_address : taps_address_3;
        taps_b_enable <= sram_reset_n & (run_stage[3] | taps_b_command);
        taps_b_read <= sram_reset_n & (run_stage[3] | taps_b_command & ~request_write);
        taps_b_write <= sram_reset_n & taps_b_command & request_write;
    end

    // Held write data, one register per SRAM
    wire [2:0]   write_select = {coef_command, taps_b_command, taps_a_command};
    wire [191:0] write_data;    // taps A, taps B, coefficients from bit 0

    generate
        for (index = 0; index < 3; index = index + 1) begin : write_register
            wire gated_clk;
            reg [63:0] value;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (write_select[index] & request_write),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= request_data;
            end

            assign write_data[64*index+63:64*index] = value;
        end
    endgenerate

    // SRAMS
    wire [63:0] taps_a_read_data;
    wire [63:0] taps_b_read_data;
    wire [63:0] coef_read_data;

    sram_256x64 u_taps_a (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (taps_a_enable),
        .write      (taps_a_write),
        .read       (taps_a_read),
        .address    (taps_a_address),
        .write_data (write_data[63:0]),
        .read_data  (taps_a_read_data)
    );

    sram_256x64 u_taps_b (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (taps_b_enable),
        .write      (taps_b_write),
        .read       (taps_b_read),
        .address    (taps_b_address),
        .write_data (write_data[127:64]),
        .read_data  (taps_b_read_data)
    );

    sram_256x64 u_coef (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (coef_enable),
        .write      (coef_write),
        .read       (coef_read),
        .address    (coef_address),
        .write_data (write_data[191:128]),
        .read_data  (coef_read_data)
    );

    // Read data goes straight into registers at the pins
    reg [63:0] taps_a_data;
    reg [63:0] taps_b_data;
    reg [63:0] coef_data;

    always @(posedge clk) begin
        taps_a_data <= taps_a_read_data;
        taps_b_data <= taps_b_read_data;
        coef_data <= coef_read_data;
    end

    // PEDESTAL AND GAIN SELECT
    reg [12:0] difference;      // d = s - P, signed
    reg [11:0] gain_scale;

    always @(posedge clk) begin
        difference <= {1'b0, sample_4} - {1'b0, coef_data[11:0]};
    end

    always @(posedge clk) begin
        case ({slot_4, gain_4})
            3'd0: gain_scale <= gain_scales[11:0];
            3'd1: gain_scale <= gain_scales[23:12];
            3'd2: gain_scale <= gain_scales[35:24];
            3'd3: gain_scale <= gain_scales[47:36];
            3'd4: gain_scale <= gain_scales[59:48];
            default: gain_scale <= gain_scales[71:60];
        endcase
    end

    // a1 and a2 travel with their sample to the unfolding stage
    reg [191:0] recurrence_line;

    always @(posedge clk) begin
        recurrence_line <= {recurrence_line[159:0], coef_data[47:16]};
    end

    // GAIN SCALING
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] scaled = $signed({{13{difference[12]}}, difference}) * $signed({14'd0, gain_scale}) + 26'd32;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        scaled_fits = (scaled[25:23] == {3{scaled[23]}});

    reg [17:0] x;

    always @(posedge clk) begin
        if (scaled_fits) begin
            x <= scaled[23:6];
        end else begin
            x <= {scaled[25], {17{~scaled[25]}}};
        end
    end

    // FIR
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] taps_word = {taps_b_data, taps_a_data};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [19:0]  y;

    lane_fir #(
        .TAPS (TAPS)
    ) u_fir (
        .clk   (clk),
        .x     (x),
        .x_run (run_stage[6]),
        .taps  (taps_word[14*TAPS-1:0]),
        .y     (y)
    );

    // UNFOLDING
    wire [15:0] energy;

    lane_unfold u_unfold (
        .clk     (clk),
        .reset_n (reset_n),
        .y       (y),
        .y_run   (run_stage[10]),
        .a1      (recurrence_line[175:160]),
        .a2      (recurrence_line[191:176]),
        .energy  (energy)
    );

    // OUTPUT REGISTERS
    wire [47:0] energy_group;

    generate
        for (index = 0; index < 3; index = index + 1) begin : energy_field
            wire gated_clk;
            reg [15:0] value;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (slot_13 == index),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge reset_n) begin
                if (!reset_n) begin
                    value <= 16'd0;
                end else begin
                    value <= energy;
                end
            end

            assign energy_group[16*index+15:16*index] = value;
        end
    endgenerate

    reg energy_strobe;
    reg energy_valid;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            energy_strobe <= 1'b0;
            energy_valid <= 1'b0;
        end else begin
            energy_strobe <= (slot_13 == 2'd0);
            energy_valid <= valid_stage[13];
        end
    end

    assign energy_out = {energy_hop, energy_group};
    assign energy_strobe_out = energy_strobe;
    assign energy_valid_out = energy_valid;

    // COEFFICIENT RESPONSE
    // Every command is answered four cycles after its request register, with
    // zero data for writes and for SRAM reads refused while running.
    reg [4:2]  answer_stage;
    reg [4:2]  answer_data_stage;
    reg [1:0]  answer_target_2;
    reg [1:0]  answer_target_3;
    reg [1:0]  answer_target_4;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            answer_stage <= 3'd0;
            answer_data_stage <= 3'd0;
            answer_target_2 <= 2'd0;
            answer_target_3 <= 2'd0;
            answer_target_4 <= 2'd0;
        end else begin
            answer_stage <= {answer_stage[3:2], command};
            answer_data_stage <= {answer_data_stage[3:2], (sram_command | register_command) & ~request_write};
            answer_target_2 <= request_target;
            answer_target_3 <= answer_target_2;
            answer_target_4 <= answer_target_3;
        end
    end

    reg [63:0] answer_word;

    always @(*) begin
        case (answer_target_4)
            2'd0: answer_word = taps_a_data;
            2'd1: answer_word = taps_b_data;
            2'd2: answer_word = coef_data;
            default: answer_word = {52'd0, register_read_data};
        endcase
    end

    wire [63:0] answer_data = answer_data_stage[4] ? answer_word : 64'd0;

    reg [64:0] response;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            response <= 65'd0;
        end else begin
            response <= {response_hop[64] | answer_stage[4], response_hop[63:0] | answer_data};
        end
    end

    assign coef_resp_out = response;

    // SCAN
    assign scan_out = 7'd0;

    // ASSERTIONS
    // No SRAM write while a sample with run bit 1 is in the SRAM stages. The
    // SRAM reset copy has no reset of its own, so the check also waits for rst_n.
    always @(posedge clk) begin
        if (rst_n && sram_reset_n) begin
            assert (!((coef_write | taps_a_write | taps_b_write) & (run_stage[2] | run_stage[3] | run_stage[4])));
        end
    end

endmodule
