// Frozen and restructured framer and readout side by side on the same inputs.
module readout_miter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [191:0] energy,
    input  wire         energy_strobe,
    input  wire         energy_valid,
    input  wire         accept,
    input  wire         event_reset,
    input  wire [9:0]   accept_index,
    input  wire [11:0]  accept_bunch,
    input  wire [9:0]   crossings_since_start,
    input  wire [9:0]   l0_latency,
    input  wire [2:0]   read_capture,
    input  wire [63:0]  read_data0,
    input  wire [63:0]  read_data1,
    input  wire [63:0]  read_data2,
    input  wire         ro_ready
);

    // RESET AT START
    // Registers without a reset start equal in both pairs.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    genvar index;

    generate
        for (index = 0; index < 3; index = index + 1) begin : frame_buffer
            always @(*) begin
                if (!started) begin
                    assume (u_readout.frame_buffer[index].value == u_frozen_readout.frame_buffer[index].value);
                end
            end
        end
    endgenerate

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // FROZEN PAIR
    wire [63:0] frozen_eng_data;
    wire        frozen_eng_sof;
    wire        frozen_eng_valid;
    wire [1:0]  frozen_eng_slot;
    wire [9:0]  frozen_write_index;
    wire        frozen_crossing_end;
    wire [2:0]  frozen_read_request;
    wire [8:0]  frozen_read_address;
    wire [63:0] frozen_ro_data;
    wire        frozen_ro_valid;
    wire        frozen_ro_last;
    wire [4:0]  frozen_entries_in_use;
    wire [23:0] frozen_event_number;
    wire        frozen_accept_dropped;

    vattern_framer_frozen u_frozen_framer (
        .clk           (clk),
        .rst_n         (rst_n),
        .energy        (energy),
        .energy_strobe (energy_strobe),
        .energy_valid  (energy_valid),
        .eng_data      (frozen_eng_data),
        .eng_sof       (frozen_eng_sof),
        .eng_valid     (frozen_eng_valid),
        .eng_slot      (frozen_eng_slot),
        .write_index   (frozen_write_index),
        .crossing_end  (frozen_crossing_end)
    );

    vattern_readout_frozen u_frozen_readout (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .accept                (accept),
        .event_reset           (event_reset),
        .accept_index          (accept_index),
        .accept_bunch          (accept_bunch),
        .crossings_since_start (crossings_since_start),
        .l0_latency            (l0_latency),
        .eng_slot              (frozen_eng_slot),
        .eng_valid             (frozen_eng_valid),
        .write_index           (frozen_write_index),
        .crossing_end          (frozen_crossing_end),
        .read_request          (frozen_read_request),
        .read_address          (frozen_read_address),
        .read_capture          (read_capture),
        .read_data0            (read_data0),
        .read_data1            (read_data1),
        .read_data2            (read_data2),
        .ro_data               (frozen_ro_data),
        .ro_valid              (frozen_ro_valid),
        .ro_last               (frozen_ro_last),
        .ro_ready              (ro_ready),
        .entries_in_use        (frozen_entries_in_use),
        .event_number          (frozen_event_number),
        .accept_dropped        (frozen_accept_dropped)
    );

    // RESTRUCTURED PAIR
    wire [63:0] eng_data;
    wire        eng_sof;
    wire        eng_valid;
    wire [1:0]  eng_slot;
    wire [3:0]  eng_slot_onehot;
    wire [9:0]  write_index;
    wire        crossing_end;
    wire [2:0]  read_request;
    wire [8:0]  read_address;
    wire [63:0] ro_data;
    wire        ro_valid;
    wire        ro_last;
    wire [4:0]  entries_in_use;
    wire [23:0] event_number;
    wire        accept_dropped;

    vattern_framer u_framer (
        .clk             (clk),
        .rst_n           (rst_n),
        .energy          (energy),
        .energy_strobe   (energy_strobe),
        .energy_valid    (energy_valid),
        .eng_data        (eng_data),
        .eng_sof         (eng_sof),
        .eng_valid       (eng_valid),
        .eng_slot        (eng_slot),
        .eng_slot_onehot (eng_slot_onehot),
        .write_index     (write_index),
        .crossing_end    (crossing_end)
    );

    vattern_readout u_readout (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .accept                (accept),
        .event_reset           (event_reset),
        .accept_index          (accept_index),
        .accept_bunch          (accept_bunch),
        .crossings_since_start (crossings_since_start),
        .l0_latency            (l0_latency),
        .eng_slot_onehot       (eng_slot_onehot),
        .eng_valid             (eng_valid),
        .write_index           (write_index),
        .energy_strobe         (energy_strobe),
        .crossing_end          (crossing_end),
        .read_request          (read_request),
        .read_address          (read_address),
        .read_capture          (read_capture),
        .read_data0            (read_data0),
        .read_data1            (read_data1),
        .read_data2            (read_data2),
        .ro_data               (ro_data),
        .ro_valid              (ro_valid),
        .ro_last               (ro_last),
        .ro_ready              (ro_ready),
        .entries_in_use        (entries_in_use),
        .event_number          (event_number),
        .accept_dropped        (accept_dropped)
    );

    // STATE RELATION
    // Every register of the restructured pair equals the frozen register or
    // the frozen logic that it replaces, which makes the relation inductive.
    // PORTS_ONLY leaves it out, so that a fault must show at the outputs.
`ifndef PORTS_ONLY
    wire [9:0] frozen_read_target = u_frozen_readout.entry_target[10 * u_frozen_readout.read_pointer +: 10];
    wire [9:0] frozen_index = u_frozen_framer.write_index;

    always @(*) begin
        assert (eng_slot_onehot == (4'b0001 << frozen_eng_slot));
        assert (u_readout.write_entry == (16'd1 << u_frozen_readout.write_pointer));
        assert (u_readout.read_entry == (16'd1 << u_frozen_readout.read_pointer));
        assert (u_readout.reading == u_frozen_readout.awaiting[u_frozen_readout.read_pointer]);
        assert (u_readout.read_finished == u_frozen_readout.finished[u_frozen_readout.read_pointer]);
        assert (u_readout.read_same == (frozen_read_target == frozen_index));
        assert (u_readout.finished_index == u_frozen_readout.finished_index);
        assert (u_readout.valid_gap == u_frozen_readout.valid_gap);
        assert (u_readout.valid_length == u_frozen_readout.valid_length);
        assert (u_readout.issued == u_frozen_readout.issued);
        assert (u_readout.in_flight == u_frozen_readout.in_flight);
        assert (u_readout.pin_full == u_frozen_readout.pin_full);
        assert (u_readout.buffer_full == u_frozen_readout.buffer_full);
        assert (u_readout.send_word == u_frozen_readout.send_word);
        assert (u_readout.send_pointer == u_frozen_readout.send_pointer);
        assert (u_readout.drop_pending == u_frozen_readout.drop_pending);
    end

    generate
        for (index = 0; index < 16; index = index + 1) begin : entry
            wire [9:0] frozen_target = u_frozen_readout.entry[index].target_value;

            always @(*) begin
                assert (u_readout.entry[index].target_value == frozen_target);
                assert (u_readout.entry[index].event_value == u_frozen_readout.entry[index].event_value);
                assert (u_readout.entry[index].bunch_value == u_frozen_readout.entry[index].bunch_value);
                assert (u_readout.entry[index].awaiting_flag == u_frozen_readout.entry[index].awaiting_flag);
                assert (u_readout.entry[index].finished_flag == u_frozen_readout.entry[index].finished_flag);
                assert (u_readout.entry[index].invalid_flag == u_frozen_readout.entry[index].invalid_flag);
                assert (u_readout.entry[index].overwritten_flag == u_frozen_readout.entry[index].overwritten_flag);
                assert (u_readout.entry[index].address_match == (frozen_target[8:0] == frozen_index[8:0]));
                assert (u_readout.entry[index].epoch_match == (frozen_target[9] == frozen_index[9]));
            end
        end

        for (index = 0; index < 3; index = index + 1) begin : buffer_equal
            always @(*) begin
                assert (u_readout.frame_buffer[index].value == u_frozen_readout.frame_buffer[index].value);
            end
        end
    endgenerate

`endif

    // OUTPUTS EQUAL IN EVERY STEP
    always @(*) begin
        assert (eng_data == frozen_eng_data);
        assert ({eng_sof, eng_valid, eng_slot, crossing_end} ==
                {frozen_eng_sof, frozen_eng_valid, frozen_eng_slot, frozen_crossing_end});
        assert (write_index == frozen_write_index);
        assert (read_request == frozen_read_request);
        assert (read_address == frozen_read_address);
        assert (ro_data == frozen_ro_data);
        assert ({ro_valid, ro_last} == {frozen_ro_valid, frozen_ro_last});
        assert (entries_in_use == frozen_entries_in_use);
        assert (event_number == frozen_event_number);
        assert (accept_dropped == frozen_accept_dropped);
    end

endmodule
