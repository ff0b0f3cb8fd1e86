// Derandomizer and frame sequencer of the readout stream.
module vattern_readout_frozen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        accept,
    input  wire        event_reset,
    input  wire [9:0]  accept_index,
    input  wire [11:0] accept_bunch,
    input  wire [9:0]  crossings_since_start,
    input  wire [9:0]  l0_latency,
    input  wire [1:0]  eng_slot,
    input  wire        eng_valid,
    input  wire [9:0]  write_index,
    input  wire        crossing_end,
    output wire [2:0]  read_request,
    output wire [8:0]  read_address,
    input  wire [2:0]  read_capture,
    input  wire [63:0] read_data0,
    input  wire [63:0] read_data1,
    input  wire [63:0] read_data2,
    output reg  [63:0] ro_data,
    output reg         ro_valid,
    output reg         ro_last,
    input  wire        ro_ready,
    output reg  [4:0]  entries_in_use,
    output reg  [23:0] event_number,
    output wire        accept_dropped
);

    genvar index;

    // VALID CROSSINGS WRITTEN
    // The latest stretch of valid crossings is kept as its distance from the
    // last finished crossing and its length, both saturating.
    reg [9:0] finished_index;
    reg [9:0] valid_gap;
    reg [9:0] valid_length;
    reg [9:0] gap_next;
    reg [9:0] length_next;

    wire       crossing_good = (eng_slot == 2'd2) & eng_valid;
    wire [9:0] finished_next = crossing_end ? write_index : finished_index;

    always @(*) begin
        gap_next = valid_gap;
        length_next = valid_length;
        if (crossing_end) begin
            if (crossing_good) begin
                gap_next = 10'd0;
                if (valid_gap != 10'd0) begin
                    length_next = 10'd1;
                end else if (valid_length != 10'h3ff) begin
                    length_next = valid_length + 10'd1;
                end
            end else if (valid_gap != 10'h3ff) begin
                gap_next = valid_gap + 10'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finished_index <= 10'h3ff;
            valid_gap <= 10'h3ff;
            valid_length <= 10'd0;
        end else begin
            finished_index <= finished_next;
            valid_gap <= gap_next;
            valid_length <= length_next;
        end
    end

    // ACCEPT
    // A target at most 511 crossings behind the last finished one has been
    // written, otherwise it is still in the pipeline.
    wire [9:0]  target = accept_index - l0_latency;
    wire [9:0]  target_age = finished_next - target;
    wire        target_finished = ~target_age[9];
    wire [10:0] interval_end = {1'b0, gap_next} + {1'b0, length_next};
    wire        target_in_interval = (target_age >= gap_next) & ({1'b0, target_age} < interval_end);
    wire        target_before_start = (l0_latency > crossings_since_start);
    wire        invalid_at_push = target_before_start | (target_finished & ~target_in_interval);

    wire        pop;
    wire        push = accept & (~entries_in_use[4] | pop);
    wire [23:0] event_base = event_reset ? 24'd0 : event_number;

    assign accept_dropped = accept & ~push;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_number <= 24'd0;
        end else begin
            event_number <= event_base + {23'd0, accept};
        end
    end

    // DERANDOMIZER ENTRIES
    reg  [3:0]   write_pointer;
    reg  [3:0]   read_pointer;
    reg  [3:0]   send_pointer;
    reg  [2:0]   issued;
    wire         read_complete;
    wire [159:0] entry_target;
    wire [383:0] entry_event;
    wire [191:0] entry_bunch;
    wire [15:0]  awaiting;
    wire [15:0]  finished;
    wire [15:0]  invalid;
    wire [15:0]  overwritten;

    wire writing = (eng_slot != 2'd3);
    wire slot_issued = (eng_slot == 2'd0) ? issued[0] :
                       (eng_slot == 2'd1) ? issued[1] : issued[2];

    generate
        for (index = 0; index < 16; index = index + 1) begin : entry
            localparam [3:0] NUMBER = index;

            wire load = push & (write_pointer == NUMBER);
            wire gated_clk;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            reg [9:0]  target_value;
            reg [23:0] event_value;
            reg [11:0] bunch_value;

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    target_value <= 10'd0;
                    event_value <= 24'd0;
                    bunch_value <= 12'd0;
                end else begin
                    target_value <= target;
                    event_value <= event_base;
                    bunch_value <= accept_bunch;
                end
            end

            // Overwrite and finish monitors
            wire address_match = (target_value[8:0] == write_index[8:0]);
            wire epoch_match = (target_value[9] == write_index[9]);
            wire word_unread = (read_pointer != NUMBER) | ~slot_issued;
            wire overwrite_hit = awaiting[index] & writing & address_match & ~epoch_match & word_unread;
            wire finish_hit = awaiting[index] & ~finished[index] & crossing_end & address_match & epoch_match;

            reg awaiting_flag;
            reg finished_flag;
            reg invalid_flag;
            reg overwritten_flag;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    awaiting_flag <= 1'b0;
                    finished_flag <= 1'b0;
                    invalid_flag <= 1'b0;
                    overwritten_flag <= 1'b0;
                end else if (load) begin
                    awaiting_flag <= 1'b1;
                    finished_flag <= target_finished;
                    invalid_flag <= invalid_at_push;
                    overwritten_flag <= 1'b0;
                end else begin
                    if (read_complete & (read_pointer == NUMBER)) begin
                        awaiting_flag <= 1'b0;
                    end
                    if (finish_hit) begin
                        finished_flag <= 1'b1;
                        invalid_flag <= invalid_flag | ~crossing_good;
                    end
                    if (overwrite_hit) begin
                        overwritten_flag <= 1'b1;
                    end
                end
            end

            assign entry_target[10 * index +: 10] = target_value;
            assign entry_event[24 * index +: 24] = event_value;
            assign entry_bunch[12 * index +: 12] = bunch_value;
            assign awaiting[index] = awaiting_flag;
            assign finished[index] = finished_flag;
            assign invalid[index] = invalid_flag;
            assign overwritten[index] = overwritten_flag;
        end
    endgenerate

    // BUFFER READS
    // Word j is requested only while eng_data holds word j-1 (mod 3), the phase
    // that the regular schedule gives it, and never before its own write.
    reg  [2:0] in_flight;
    reg  [2:0] pin_full;
    reg  [2:0] buffer_full;
    wire [2:0] slot_open;
    wire [2:0] written;
    wire [2:0] space;

    wire       reading = awaiting[read_pointer];
    wire [9:0] read_target = entry_target[10 * read_pointer +: 10];
    wire       read_finished = finished[read_pointer];

    assign slot_open = {eng_slot == 2'd1, eng_slot == 2'd0, eng_slot == 2'd2};
    assign written = {read_finished, read_finished, read_finished | (read_target == write_index)};
    assign space = ~in_flight & ~read_capture & (~pin_full | ~buffer_full);
    assign read_request = {3{reading}} & ~issued & slot_open & written & space;
    assign read_address = read_target[8:0];
    assign read_complete = reading & ((issued | read_request) == 3'b111);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= 3'd0;
            in_flight <= 3'd0;
            read_pointer <= 4'd0;
        end else begin
            issued <= read_complete ? 3'd0 : (issued | read_request);
            in_flight <= read_request;
            if (read_complete) begin
                read_pointer <= read_pointer + 4'd1;
            end
        end
    end

    // FRAME BUFFERS
    reg  [1:0]   send_word;         // 0 header, 1 to 3 energy words
    wire         send;
    wire [2:0]   take;
    wire [2:0]   move;
    wire [191:0] buffer_words;
    wire [191:0] pin_words = {read_data2, read_data1, read_data0};

    wire [2:0] take_select = {send_word == 2'd3, send_word == 2'd2, send_word == 2'd1};

    assign take = {3{send}} & take_select;
    assign move = pin_full & (~buffer_full | take);

    generate
        for (index = 0; index < 3; index = index + 1) begin : frame_buffer
            wire gated_clk;
            reg [63:0] value;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (move[index]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= pin_words[64 * index +: 64];
            end

            assign buffer_words[64 * index +: 64] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_full <= 3'd0;
            buffer_full <= 3'd0;
        end else begin
            pin_full <= read_capture | (pin_full & ~move);
            buffer_full <= move | (buffer_full & ~take);
        end
    end

    // FRAME SEQUENCER
    reg drop_pending;

    wire        header_ready = (entries_in_use != 5'd0) & ~awaiting[send_pointer];
    wire        word_ready = |(take_select & buffer_full);
    wire        output_free = ~ro_valid | ro_ready;
    wire        header_send = send & (send_word == 2'd0);
    wire [63:0] header = {drop_pending, overwritten[send_pointer], invalid[send_pointer], 13'd0,
                          entry_event[24 * send_pointer +: 24], entry_bunch[12 * send_pointer +: 12],
                          3'd0, entry_target[10 * send_pointer +: 9]};

    assign send = output_free & ((send_word == 2'd0) ? header_ready : word_ready);
    assign pop = take[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_valid <= 1'b0;
            send_word <= 2'd0;
            send_pointer <= 4'd0;
            write_pointer <= 4'd0;
            entries_in_use <= 5'd0;
            drop_pending <= 1'b0;
        end else begin
            if (output_free) begin
                ro_valid <= send;
            end
            if (send) begin
                send_word <= send_word + 2'd1;
            end
            if (pop) begin
                send_pointer <= send_pointer + 4'd1;
            end
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            entries_in_use <= entries_in_use + {4'd0, push} - {4'd0, pop};
            drop_pending <= accept_dropped | (drop_pending & ~header_send);
        end
    end

    // OUTPUT REGISTER
    wire output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_data <= 64'd0;
            ro_last <= 1'b0;
        end else begin
            case (send_word)
                2'd1: ro_data <= buffer_words[63:0];
                2'd2: ro_data <= buffer_words[127:64];
                2'd3: ro_data <= buffer_words[191:128];
                default: ro_data <= header;
            endcase
            ro_last <= (send_word == 2'd3);
        end
    end

    // CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push & entries_in_use[4] & ~pop));
            assert ((read_capture & pin_full) == 3'd0);
        end
    end

endmodule
