// Top level of Vattern-DSP: capture, four lanes, framer, latency buffer, readout and APB.
module vattern_top (
    input  wire         clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_n,              // also sampled by the SRAM enable synchronizer
    /* verilator lint_on SYNCASYNCNET */
    input  wire         pclk,
    input  wire         presetn,
    input  wire [143:0] adc_sample,
    input  wire [11:0]  adc_gain,
    input  wire         ttc_strobe,
    input  wire         ttc_l0a,
    input  wire         ttc_bcr,
    input  wire         ttc_ecr,
    output wire [63:0]  eng_data,
    output wire         eng_sof,
    output wire         eng_valid,
    output wire [63:0]  ro_data,
    output wire         ro_valid,
    input  wire         ro_ready,
    output wire         ro_last,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,            // chain 7 is stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // RESETS
    /* verilator lint_off SYNCASYNCNET */
    wire clk_reset_n;           // also sampled by the lanes' SRAM enable synchronizers
    wire pclk_reset_n;          // also synchronized into clk as the pclk reset state
    /* verilator lint_on SYNCASYNCNET */

    reset_sync u_clk_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_reset_n)
    );

    reset_sync u_pclk_reset_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (pclk_reset_n)
    );

    // WEST STRIP
    wire [155:0] sample_groups;
    wire         sample_strobe;
    wire         sample_run;
    wire         west_accept;
    wire         west_event_reset;
    wire         west_strobe_error;
    wire         west_locked;
    wire [9:0]   west_crossing_index;
    wire [11:0]  west_bunch_number;
    wire [9:0]   west_crossings_since_start;
    wire         west_run;

    vattern_capture u_capture (
        .clk                   (clk),
        .rst_n                 (clk_reset_n),
        .scan_en               (scan_en),
        .adc_sample            (adc_sample),
        .adc_gain              (adc_gain),
        .ttc_strobe            (ttc_strobe),
        .ttc_l0a               (ttc_l0a),
        .ttc_bcr               (ttc_bcr),
        .ttc_ecr               (ttc_ecr),
        .run_request           (west_run),
        .sample_groups         (sample_groups),
        .sample_strobe         (sample_strobe),
        .sample_run            (sample_run),
        .accept                (west_accept),
        .event_reset           (west_event_reset),
        .strobe_error          (west_strobe_error),
        .locked                (west_locked),
        .crossing_index        (west_crossing_index),
        .bunch_number          (west_bunch_number),
        .crossings_since_start (west_crossings_since_start)
    );

    // NORTH BAND
    wire        east_accept;
    wire        east_event_reset;
    wire        east_strobe_error;
    wire        east_locked;
    wire [9:0]  east_crossing_index;
    wire [11:0] east_bunch_number;
    wire [9:0]  east_crossings_since_start;
    wire        run;

    vattern_north_band u_north_band (
        .clk                        (clk),
        .rst_n                      (clk_reset_n),
        .west_accept                (west_accept),
        .west_event_reset           (west_event_reset),
        .west_strobe_error          (west_strobe_error),
        .west_locked                (west_locked),
        .west_crossing_index        (west_crossing_index),
        .west_bunch_number          (west_bunch_number),
        .west_crossings_since_start (west_crossings_since_start),
        .east_run                   (run),
        .east_accept                (east_accept),
        .east_event_reset           (east_event_reset),
        .east_strobe_error          (east_strobe_error),
        .east_locked                (east_locked),
        .east_crossing_index        (east_crossing_index),
        .east_bunch_number          (east_bunch_number),
        .east_crossings_since_start (east_crossings_since_start),
        .west_run                   (west_run)
    );

    // LANES
    // Samples, energies and responses hop east from lane to lane, requests hop west.
    wire [77:0]  coef_request;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [116:0] lane0_sample_out;
    wire         lane0_sample_strobe_out;
    wire         lane0_sample_run_out;
    wire [191:0] lane0_energy_out;
    wire         lane0_energy_strobe_out;
    wire         lane0_energy_valid_out;
    wire [77:0]  lane0_coef_req_out;
    wire [64:0]  lane0_coef_resp_out;
    wire [6:0]   lane0_scan_out;

    wire [116:0] lane1_sample_out;
    wire         lane1_sample_strobe_out;
    wire         lane1_sample_run_out;
    wire [191:0] lane1_energy_out;
    wire         lane1_energy_strobe_out;
    wire         lane1_energy_valid_out;
    wire [77:0]  lane1_coef_req_out;
    wire [64:0]  lane1_coef_resp_out;
    wire [6:0]   lane1_scan_out;

    wire [116:0] lane2_sample_out;
    wire         lane2_sample_strobe_out;
    wire         lane2_sample_run_out;
    wire [191:0] lane2_energy_out;
    wire         lane2_energy_strobe_out;
    wire         lane2_energy_valid_out;
    wire [77:0]  lane2_coef_req_out;
    wire [64:0]  lane2_coef_resp_out;
    wire [6:0]   lane2_scan_out;

    wire [116:0] lane3_sample_out;
    wire         lane3_sample_strobe_out;
    wire         lane3_sample_run_out;
    wire [191:0] lane3_energy_out;
    wire         lane3_energy_strobe_out;
    wire         lane3_energy_valid_out;
    wire [77:0]  lane3_coef_req_out;
    wire [64:0]  lane3_coef_resp_out;
    wire [6:0]   lane3_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    vattern_lane u_lane0 (
        .clk               (clk),
        .rst_n             (clk_reset_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .lane_id           (2'd0),
        .sample_in         (sample_groups),
        .sample_strobe_in  (sample_strobe),
        .sample_run_in     (sample_run),
        .sample_out        (lane0_sample_out),
        .sample_strobe_out (lane0_sample_strobe_out),
        .sample_run_out    (lane0_sample_run_out),
        .energy_in         (144'd0),
        .energy_out        (lane0_energy_out),
        .energy_strobe_out (lane0_energy_strobe_out),
        .energy_valid_out  (lane0_energy_valid_out),
        .coef_req_in       (lane1_coef_req_out),
        .coef_req_out      (lane0_coef_req_out),
        .coef_resp_in      (65'd0),
        .coef_resp_out     (lane0_coef_resp_out),
        .scan_in           (scan_in[6:0]),
        .scan_out          (lane0_scan_out)
    );

    vattern_lane u_lane1 (
        .clk               (clk),
        .rst_n             (clk_reset_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .lane_id           (2'd1),
        .sample_in         ({39'd0, lane0_sample_out}),
        .sample_strobe_in  (lane0_sample_strobe_out),
        .sample_run_in     (lane0_sample_run_out),
        .sample_out        (lane1_sample_out),
        .sample_strobe_out (lane1_sample_strobe_out),
        .sample_run_out    (lane1_sample_run_out),
        .energy_in         (lane0_energy_out[143:0]),
        .energy_out        (lane1_energy_out),
        .energy_strobe_out (lane1_energy_strobe_out),
        .energy_valid_out  (lane1_energy_valid_out),
        .coef_req_in       (lane2_coef_req_out),
        .coef_req_out      (lane1_coef_req_out),
        .coef_resp_in      (lane0_coef_resp_out),
        .coef_resp_out     (lane1_coef_resp_out),
        .scan_in           (lane0_scan_out),
        .scan_out          (lane1_scan_out)
    );

    vattern_lane u_lane2 (
        .clk               (clk),
        .rst_n             (clk_reset_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .lane_id           (2'd2),
        .sample_in         ({39'd0, lane1_sample_out}),
        .sample_strobe_in  (lane1_sample_strobe_out),
        .sample_run_in     (lane1_sample_run_out),
        .sample_out        (lane2_sample_out),
        .sample_strobe_out (lane2_sample_strobe_out),
        .sample_run_out    (lane2_sample_run_out),
        .energy_in         (lane1_energy_out[143:0]),
        .energy_out        (lane2_energy_out),
        .energy_strobe_out (lane2_energy_strobe_out),
        .energy_valid_out  (lane2_energy_valid_out),
        .coef_req_in       (lane3_coef_req_out),
        .coef_req_out      (lane2_coef_req_out),
        .coef_resp_in      (lane1_coef_resp_out),
        .coef_resp_out     (lane2_coef_resp_out),
        .scan_in           (lane1_scan_out),
        .scan_out          (lane2_scan_out)
    );

    vattern_lane u_lane3 (
        .clk               (clk),
        .rst_n             (clk_reset_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .lane_id           (2'd3),
        .sample_in         ({39'd0, lane2_sample_out}),
        .sample_strobe_in  (lane2_sample_strobe_out),
        .sample_run_in     (lane2_sample_run_out),
        .sample_out        (lane3_sample_out),
        .sample_strobe_out (lane3_sample_strobe_out),
        .sample_run_out    (lane3_sample_run_out),
        .energy_in         (lane2_energy_out[143:0]),
        .energy_out        (lane3_energy_out),
        .energy_strobe_out (lane3_energy_strobe_out),
        .energy_valid_out  (lane3_energy_valid_out),
        .coef_req_in       (coef_request),
        .coef_req_out      (lane3_coef_req_out),
        .coef_resp_in      (lane2_coef_resp_out),
        .coef_resp_out     (lane3_coef_resp_out),
        .scan_in           (lane2_scan_out),
        .scan_out          (lane3_scan_out)
    );

    assign scan_out = {1'b0, lane3_scan_out};

    // EAST REGION
    wire [1:0] eng_slot;
    wire [3:0] eng_slot_onehot;
    wire [9:0] write_index;
    wire       crossing_end;

    vattern_framer u_framer (
        .clk             (clk),
        .rst_n           (clk_reset_n),
        .energy          (lane3_energy_out),
        .energy_strobe   (lane3_energy_strobe_out),
        .energy_valid    (lane3_energy_valid_out),
        .eng_data        (eng_data),
        .eng_sof         (eng_sof),
        .eng_valid       (eng_valid),
        .eng_slot        (eng_slot),
        .eng_slot_onehot (eng_slot_onehot),
        .write_index     (write_index),
        .crossing_end    (crossing_end)
    );

    wire [2:0]  read_request;
    wire [8:0]  read_address;
    wire [2:0]  read_capture;
    wire [63:0] read_data0;
    wire [63:0] read_data1;
    wire [63:0] read_data2;

    vattern_latency_buffer u_latency_buffer (
        .clk           (clk),
        .rst_n         (clk_reset_n),
        .rst_n_pin     (rst_n),
        .scan_en       (scan_en),
        .eng_data      (eng_data),
        .eng_slot      (eng_slot),
        .write_address (write_index[8:0]),
        .read_request  (read_request),
        .read_address  (read_address),
        .read_capture  (read_capture),
        .read_data0    (read_data0),
        .read_data1    (read_data1),
        .read_data2    (read_data2)
    );

    wire [9:0]  l0_latency;
    wire [4:0]  entries_in_use;
    wire [23:0] event_number;
    wire        accept_dropped;

    vattern_readout u_readout (
        .clk                   (clk),
        .rst_n                 (clk_reset_n),
        .scan_en               (scan_en),
        .accept                (east_accept),
        .event_reset           (east_event_reset),
        .accept_index          (east_crossing_index),
        .accept_bunch          (east_bunch_number),
        .crossings_since_start (east_crossings_since_start),
        .l0_latency            (l0_latency),
        .eng_slot_onehot       (eng_slot_onehot),
        .eng_valid             (eng_valid),
        .write_index           (write_index),
        .energy_strobe         (lane3_energy_strobe_out),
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

    // REGISTER ACCESS
    wire        request;
    wire [9:0]  request_address;
    wire        request_write;
    wire [31:0] request_wdata;
    wire        acknowledge;
    wire [31:0] response_rdata;
    wire        response_error;

    vattern_apb u_apb (
        .pclk            (pclk),
        .presetn         (pclk_reset_n),
        .scan_en         (scan_en),
        .clk_reset_n     (clk_reset_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error)
    );

    wire        command_start;
    wire        command_write;
    wire [1:0]  coef_lane;
    wire [1:0]  coef_target;
    wire [7:0]  coef_address;
    wire [63:0] coef_wdata;
    wire        command_done;
    wire [63:0] coef_rdata;

    vattern_regs u_regs (
        .clk             (clk),
        .rst_n           (clk_reset_n),
        .scan_en         (scan_en),
        .request         (request),
        .pclk_reset_n    (pclk_reset_n),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error),
        .run             (run),
        .l0_latency      (l0_latency),
        .command_start   (command_start),
        .command_write   (command_write),
        .coef_lane       (coef_lane),
        .coef_target     (coef_target),
        .coef_address    (coef_address),
        .coef_wdata      (coef_wdata),
        .command_done    (command_done),
        .coef_rdata      (coef_rdata),
        .locked          (east_locked),
        .strobe_error    (east_strobe_error),
        .accept_dropped  (accept_dropped),
        .entries_in_use  (entries_in_use),
        .event_number    (event_number),
        .bunch_number    (east_bunch_number)
    );

    vattern_coef_ctrl u_coef_ctrl (
        .clk             (clk),
        .rst_n           (clk_reset_n),
        .scan_en         (scan_en),
        .command_start   (command_start),
        .command_write   (command_write),
        .command_lane    (coef_lane),
        .command_target  (coef_target),
        .command_address (coef_address),
        .command_wdata   (coef_wdata),
        .command_done    (command_done),
        .read_data       (coef_rdata),
        .coef_request    (coef_request),
        .coef_response   (lane3_coef_resp_out)
    );

endmodule
