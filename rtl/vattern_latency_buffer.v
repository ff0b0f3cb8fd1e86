// Latency buffer: three 512x64 SRAMs holding word j of the last 512 crossings.
module vattern_latency_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_n_pin,           // unsynchronized, for the SRAM enable
    input  wire        scan_en,
    input  wire [63:0] eng_data,
    input  wire [1:0]  eng_slot,
    input  wire [8:0]  write_address,
    input  wire [2:0]  read_request,
    input  wire [8:0]  read_address,
    output wire [2:0]  read_capture,        // read data register j loads at the next edge
    output wire [63:0] read_data0,
    output wire [63:0] read_data1,
    output wire [63:0] read_data2
);

    genvar index;

    // SRAM ENABLE
    // The enables are cleared through D by this copy of the reset, synchronized
    // on both edges, so that no SRAM pin moves between clock edges.
    wire memory_allowed;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_enable_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (rst_n_pin),
        .data_out (memory_allowed)
    );

    // WRITE DATA
    reg [63:0] write_data;

    always @(posedge clk) begin
        write_data <= eng_data;
    end

    // SRAMS
    wire [191:0] read_words;

    generate
        for (index = 0; index < 3; index = index + 1) begin : bank
            localparam [1:0] WORD = index;

            wire write = (eng_slot == WORD);
            wire read = read_request[index];

            reg       enable;
            reg       write_enable;
            reg       read_enable;
            reg [8:0] address;
            reg       capture;

            always @(posedge clk) begin
                enable <= memory_allowed & (write | read);
                write_enable <= write;
                read_enable <= read;
                address <= write ? write_address : read_address;
                capture <= enable & read_enable;
            end

            wire [63:0] memory_data;

            sram_512x64 u_sram (
                .clk        (clk),
                .scan_en    (scan_en),
                .enable     (enable),
                .write      (write_enable),
                .read       (read_enable),
                .address    (address),
                .write_data (write_data),
                .read_data  (memory_data)
            );

            // READ DATA REGISTER
            wire gated_clk;
            reg [63:0] data;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (capture),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= memory_data;
            end

            assign read_capture[index] = capture;
            assign read_words[64 * index +: 64] = data;

            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(read && write));
                end
            end
        end
    endgenerate

    assign read_data0 = read_words[63:0];
    assign read_data1 = read_words[127:64];
    assign read_data2 = read_words[191:128];

endmodule
