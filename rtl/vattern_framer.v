// Output framer: east output register of the energy stream.
module vattern_framer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [191:0] energy,             // lane 3 energy_out, lane p in slot 3-p
    input  wire         energy_strobe,
    input  wire         energy_valid,
    output reg  [63:0]  eng_data,
    output reg          eng_sof,
    output reg          eng_valid,
    output reg  [1:0]   eng_slot,           // word in eng_data, 3 before the first crossing
    output reg  [3:0]   eng_slot_onehot,    // eng_slot decoded, for the readout
    output reg  [9:0]   write_index,        // crossing in eng_data
    output wire         crossing_end        // the word in eng_data is the last of its crossing
);

    genvar lane;

    // SLOT COUNTER
    reg [1:0] slot;

    always @(*) begin
        if (energy_strobe) begin
            slot = 2'd0;
        end else if (eng_slot[1]) begin
            slot = 2'd3;
        end else begin
            slot = eng_slot + 2'd1;
        end
    end

    assign crossing_end = energy_strobe & (eng_slot != 2'd3);

    // WORD SELECT
    wire [63:0] word;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : select
            wire [47:0] group = energy[48 * (3 - lane) +: 48];

            assign word[16 * lane +: 16] = (slot == 2'd1) ? group[31:16] :
                                           (slot == 2'd2) ? group[47:32] : group[15:0];
        end
    endgenerate

    // EAST OUTPUT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_data <= 64'd0;
            eng_sof <= 1'b0;
            eng_valid <= 1'b0;
            eng_slot <= 2'd3;
            eng_slot_onehot <= 4'b1000;
            write_index <= 10'h3ff;
        end else begin
            eng_data <= word;
            eng_sof <= energy_strobe;
            eng_valid <= energy_valid;
            eng_slot <= slot;
            eng_slot_onehot <= 4'b0001 << slot;
            if (energy_strobe) begin
                write_index <= write_index + 10'd1;
            end
        end
    end

endmodule
