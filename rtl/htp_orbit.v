`include "htp_config.vh"

// Orbit unit: subtracts each slice's stored average from its position and updates the
// average. Word w of a slot's averages sits in macro w mod 4 at address slot * 4 + w / 4.
// The read is issued from ahead_ctl, so the average reaches its capture flop as the
// slices arrive; stage 1 forms the difference, stage 2 the output and the new average,
// which is written back on port 0 one cycle later. Output follows input by 2 cycles.
module htp_orbit (
    input               clk,
    input               core_reset,
    input               scan_en,
    input  [`CTL_W-1:0] i_ctl,
    input  [`CTL_W-1:0] ahead_ctl,
    input  [15:0]       i_slice0,
    input  [15:0]       i_slice1,
    input  [31:0]       window_ok,
    output [`CTL_W-1:0] o_ctl,
    output [31:0]       o_word
);

    localparam [15:0] FLAG = 16'h8000;

    // Read port, from the control word two cycles ahead
    wire [`HDR_W-1:0] ahead_header = ahead_ctl[`CTL_HDR];
    wire [3:0]        ahead_index = ahead_ctl[`CTL_INDEX];
    wire [8:0]        read_address = {ahead_header[`HDR_SLOT], ahead_index[3:2]};
    wire [3:0]        read_select;

    assign read_select[0] = ahead_ctl[`CTL_VALID] && ahead_index[1:0] == 2'd0;
    assign read_select[1] = ahead_ctl[`CTL_VALID] && ahead_index[1:0] == 2'd1;
    assign read_select[2] = ahead_ctl[`CTL_VALID] && ahead_index[1:0] == 2'd2;
    assign read_select[3] = ahead_ctl[`CTL_VALID] && ahead_index[1:0] == 2'd3;

    // Write port, from the output stage
    reg  [`CTL_W-1:0] output_ctl;
    reg  [31:0]       output_word;
    reg  [31:0]       write_data;
    wire [`HDR_W-1:0] output_header = output_ctl[`CTL_HDR];
    wire [3:0]        output_index = output_ctl[`CTL_INDEX];
    wire [8:0]        write_address = {output_header[`HDR_SLOT], output_index[3:2]};
    wire [3:0]        write_select;

    // Single write enable of all four macros and of the seeded mask. It is kept as one
    // net for the revision B1 change, which gates it to block a kick turn's writes.
    (* keep = "true" *) reg orbit_we;

    assign write_select[0] = orbit_we && output_index[1:0] == 2'd0;
    assign write_select[1] = orbit_we && output_index[1:0] == 2'd1;
    assign write_select[2] = orbit_we && output_index[1:0] == 2'd2;
    assign write_select[3] = orbit_we && output_index[1:0] == 2'd3;

    // Average memories
    wire [31:0] stored0;
    wire [31:0] stored1;
    wire [31:0] stored2;
    wire [31:0] stored3;

    htp_sram_512x32 u_ram0 (
        .clk           (clk),
        .write_enable  (orbit_we),
        .write_select  (write_select[0]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_select   (read_select[0]),
        .read_address  (read_address),
        .read_data     (stored0),
        .scan_en       (scan_en)
    );

    htp_sram_512x32 u_ram1 (
        .clk           (clk),
        .write_enable  (orbit_we),
        .write_select  (write_select[1]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_select   (read_select[1]),
        .read_address  (read_address),
        .read_data     (stored1),
        .scan_en       (scan_en)
    );

    htp_sram_512x32 u_ram2 (
        .clk           (clk),
        .write_enable  (orbit_we),
        .write_select  (write_select[2]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_select   (read_select[2]),
        .read_address  (read_address),
        .read_data     (stored2),
        .scan_en       (scan_en)
    );

    htp_sram_512x32 u_ram3 (
        .clk           (clk),
        .write_enable  (orbit_we),
        .write_select  (write_select[3]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_select   (read_select[3]),
        .read_address  (read_address),
        .read_data     (stored3),
        .scan_en       (scan_en)
    );

    // Macro of this beat's word, from the read two cycles ago. The select comes from
    // registers rather than from i_ctl, whose index bits drive many loads upstream.
    wire [`HDR_W-1:0] header = i_ctl[`CTL_HDR];
    wire [3:0]        index = i_ctl[`CTL_INDEX];
    reg  [1:0]        read_word_ahead;

    always @(posedge clk) begin
        read_word_ahead <= ahead_index[1:0];
    end

    // Seeded flag, sampled at word 0 and held for the window
    reg  [127:0] seeded;
    reg          window_seeded;
    wire         clear_now = i_ctl[`CTL_ORBIT_CLEAR];
    wire         seeded_now = seeded[header[`HDR_SLOT]] && !clear_now;
    wire         beat_seeded = i_ctl[`CTL_FIRST] ? seeded_now : window_seeded;

    always @(posedge clk) begin
        if (i_ctl[`CTL_FIRST]) begin
            window_seeded <= seeded_now;
        end
    end

    // Seeded mask, set by word 0's write. A clear comes later in order than any
    // write in the same cycle, so it wins.
    wire [6:0] write_slot = output_header[`HDR_SLOT];

    always @(posedge clk) begin
        if (core_reset || clear_now) begin
            seeded <= 128'd0;
        end
        else if (orbit_we && output_ctl[`CTL_FIRST]) begin
            seeded[write_slot] <= 1'b1;
        end
    end

    // Stage 1 control
    reg [`CTL_W-1:0] stage_ctl;

    always @(posedge clk) begin
        stage_ctl <= i_ctl;
        if (core_reset) begin
            stage_ctl[`CTL_VALID] <= 1'b0;
            stage_ctl[`CTL_TURN_BEGIN] <= 1'b0;
            stage_ctl[`CTL_ARM] <= 1'b0;
            stage_ctl[`CTL_ORBIT_CLEAR] <= 1'b0;
            stage_ctl[`CTL_READBACK] <= 1'b0;
        end
    end

    wire [2:0] shift = header[`HDR_SHIFT];

    // Stage 2 control and write enable

    always @(posedge clk) begin
        output_ctl <= stage_ctl;
        if (core_reset) begin
            output_ctl[`CTL_VALID] <= 1'b0;
            output_ctl[`CTL_TURN_BEGIN] <= 1'b0;
            output_ctl[`CTL_ARM] <= 1'b0;
            output_ctl[`CTL_ORBIT_CLEAR] <= 1'b0;
            output_ctl[`CTL_READBACK] <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            orbit_we <= 1'b0;
        end
        else begin
            orbit_we <= stage_ctl[`CTL_VALID] && window_ok[stage_ctl[`CTL_ID]];
        end
    end

    // Two slices per word, slice 2w in the low half
    wire [31:0] positions = {i_slice1, i_slice0};

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : slice

            // Stage 1: classify and subtract. Each lane has its own one-hot copy of the
            // word select, to keep the load on each select bit low.
            reg  [3:0]         word_select;
            wire [15:0]        position = positions[16 * lane +: 16];
            wire [15:0]        average = ({16{word_select[0]}} & stored0[16 * lane +: 16])
                                       | ({16{word_select[1]}} & stored1[16 * lane +: 16])
                                       | ({16{word_select[2]}} & stored2[16 * lane +: 16])
                                       | ({16{word_select[3]}} & stored3[16 * lane +: 16]);
            wire signed [16:0] difference = $signed({position[15], position}) - $signed({average[15], average});

            reg                stage_flagged;
            reg                stage_seed;
            reg                stage_seeded;
            reg [15:0]         stage_position;
            reg [15:0]         stage_average;
            reg signed [16:0]  stage_difference;
            reg [7:0]          stage_shift;

            always @(posedge clk) begin
                word_select <= 4'd1 << read_word_ahead;
            end

            // The read was issued for this beat's ctl, two cycles ahead
            always @(posedge clk) begin
                if (i_ctl[`CTL_VALID]) begin
                    assert (word_select == 4'd1 << index[1:0])
                    else $error("htp_orbit: word select %b for beat index %0d", word_select, index);
                end
            end

            // The seed test is an OR with the seeded flag first, so an unwritten average
            // never reaches the result of a slot that is not seeded.
            always @(posedge clk) begin
                stage_flagged <= position == FLAG;
                stage_seed <= !beat_seeded || average == FLAG;
                stage_seeded <= beat_seeded;
                stage_position <= position;
                stage_average <= average;
                stage_difference <= difference;
                stage_shift <= 8'd1 << shift;
            end

            // Stage 2: shift by the one-hot k, and round half up by the carry into the add.
            // Adding 2^(k-1) before an arithmetic shift by k equals adding bit k-1 of the
            // difference after it.
            wire [23:0] extended = {{7{stage_difference[16]}}, stage_difference};
            reg  [15:0] step;
            integer     amount;

            always @(*) begin
                step = 16'd0;
                for (amount = 0; amount < 8; amount = amount + 1) begin
                    step = step | ({16{stage_shift[amount]}} & extended[amount +: 16]);
                end
            end

            wire        round_up = |(stage_shift[7:1] & stage_difference[6:0]);
            wire [15:0] updated = stage_average + step + {15'd0, round_up};

            // Stage 2: output saturated to +-7FFFh
            wire        above = !stage_difference[16] && stage_difference[15];
            wire        below = stage_difference[16] && (!stage_difference[15] || stage_difference[14:0] == 15'd0);
            reg  [15:0] result;
            reg  [15:0] new_average;

            always @(*) begin
                if (stage_flagged) begin
                    result = FLAG;
                end
                else if (stage_seed) begin
                    result = 16'h0000;
                end
                else if (above) begin
                    result = 16'h7FFF;
                end
                else if (below) begin
                    result = 16'h8001;
                end
                else begin
                    result = stage_difference[15:0];
                end
            end

            always @(*) begin
                if (stage_flagged) begin
                    new_average = stage_seeded ? stage_average : FLAG;
                end
                else if (stage_seed) begin
                    new_average = stage_position;
                end
                else begin
                    new_average = updated;
                end
            end

            always @(posedge clk) begin
                output_word[16 * lane +: 16] <= result;
                write_data[16 * lane +: 16] <= new_average;
            end

        end
    endgenerate

    assign o_ctl = output_ctl;
    assign o_word = output_word;

endmodule
