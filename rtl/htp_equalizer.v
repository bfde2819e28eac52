// Equalizer: a four-phase FIR per channel, giving four 16-bit outputs per channel
// and beat, each the sum of TAPS products of 12-bit taps and 11-bit samples,
// rounded half up and saturated. Taps are Booth-recoded into six digits as they
// are copied into the working registers at a window's first beat, which also
// clears the sample history. All partial-product bits of one output are then
// compressed column by column in carry-save form over three stages. The third
// stage also adds the low half of the two remaining rows, and the fourth adds
// the high half and saturates.
`include "htp_config.vh"

module htp_equalizer #(
    parameter TAPS = `HTP_TAPS
) (
    input                    clk,
    input                    core_reset,
    input                    scan_en,
    input  [`CTL_W-1:0]      i_ctl,
    input  [43:0]            i_sum,
    input  [43:0]            i_diff,
    input  [TAPS*12-1:0]     taps_sum,
    input  [TAPS*12-1:0]     taps_diff,
    output [`CTL_W-1:0]      o_ctl,
    output [63:0]            o_sum,
    output [63:0]            o_diff
);

    // Sizes
    localparam integer HISTORY = TAPS - 1;
    localparam integer SPAN = HISTORY + 4;
    localparam integer DIGITS = 6;
    localparam integer OUTPUTS = 8;

    // Compression levels per stage. The first stage also holds the selection
    // of the partial products, whose samples fan out to 48 gates, so it takes
    // three levels and the second five. The third takes the rest, at most one
    // level for ten taps, before the low half of the final adder.
    localparam integer STAGE1_LEVELS = 3;
    localparam integer STAGE2_LEVELS = 5;

    // Each recoded digit drives the selection of two phases from its own copy
    localparam integer PHASES_PER_COPY = 2;
    localparam integer COPIES = 4 / PHASES_PER_COPY;

    // Ten products of magnitude up to 2^21 still fit a 26-bit accumulator.
    localparam integer ACC_W = 26;
    localparam integer ROUNDED_W = ACC_W - 6;
    localparam integer SPLIT = 16;

    // Each Booth row enters with its sign bit inverted, which adds 2^11 at the
    // row's weight. The rows' -2^11 corrections and the rounding 32 are summed
    // into this one constant, which enters the tree as one more row.
    localparam integer OFFSET_VALUE = 32 - TAPS * 1365 * 2048;
    localparam [31:0] OFFSET_WORD = OFFSET_VALUE;
    localparam [ACC_W-1:0] ROUNDING_OFFSET = OFFSET_WORD[ACC_W-1:0];

    localparam [`CTL_W-1:0] CTL_ONE = 1;
    localparam [`CTL_W-1:0] CONTROL_BITS = (CTL_ONE << `CTL_VALID)
                                         | (CTL_ONE << `CTL_TURN_BEGIN)
                                         | (CTL_ONE << `CTL_ARM)
                                         | (CTL_ONE << `CTL_ORBIT_CLEAR)
                                         | (CTL_ONE << `CTL_READBACK);

    // Partial-product bits of one output in a column, before compression
    function automatic integer product_height(input integer column);
        integer digit;
        integer count;
        begin
            count = 0;
            for (digit = 0; digit < DIGITS; digit = digit + 1) begin
                if (column >= 2 * digit && column <= 2 * digit + 11)
                    count = count + TAPS;
                if (column == 2 * digit)
                    count = count + TAPS;
            end
            product_height = count;
        end
    endfunction

    function automatic integer initial_height(input integer column);
        initial_height = product_height(column) + (ROUNDING_OFFSET[column] ? 1 : 0);
    endfunction

    // Slots in a column taken by the Booth rows of lower digits
    function automatic integer digit_slot(input integer column, input integer digit);
        integer lower;
        integer count;
        begin
            count = 0;
            for (lower = 0; lower < digit; lower = lower + 1)
                if (column >= 2 * lower && column <= 2 * lower + 11)
                    count = count + TAPS;
            digit_slot = count;
        end
    endfunction

    // Column heights after each compression level, one word per column and
    // level. A level puts full adders on groups of three and a half adder on a
    // remaining pair; carries leaving the top column are dropped.
    localparam integer LEVEL_LIMIT = 12;

    function automatic [(LEVEL_LIMIT+1)*ACC_W*32-1:0] height_table(input integer levels);
        reg [(LEVEL_LIMIT+1)*ACC_W*32-1:0] table_bits;
        integer step;
        integer column;
        integer bits_here;
        integer full;
        integer half;
        integer carries;
        begin
            table_bits = 0;
            for (column = 0; column < ACC_W; column = column + 1)
                table_bits[column*32 +: 32] = initial_height(column);
            for (step = 0; step < levels; step = step + 1) begin
                carries = 0;
                for (column = 0; column < ACC_W; column = column + 1) begin
                    bits_here = table_bits[(step*ACC_W + column)*32 +: 32];
                    full = bits_here / 3;
                    half = (bits_here % 3 == 2) ? 1 : 0;
                    table_bits[((step+1)*ACC_W + column)*32 +: 32] = bits_here - 2 * full - half + carries;
                    carries = full + half;
                end
            end
            height_table = table_bits;
        end
    endfunction

    localparam [(LEVEL_LIMIT+1)*ACC_W*32-1:0] HEIGHTS = height_table(LEVEL_LIMIT);

    function automatic integer height(input integer level, input integer column);
        height = HEIGHTS[(level*ACC_W + column)*32 +: 32];
    endfunction

    // Position of a column's first bit in a level's vector
    function automatic integer column_offset(input integer level, input integer column);
        integer lower;
        integer count;
        begin
            count = 0;
            for (lower = 0; lower < column; lower = lower + 1)
                count = count + height(level, lower);
            column_offset = count;
        end
    endfunction

    // Levels until every column holds two bits or fewer
    function automatic integer level_count(input integer target);
        integer level;
        integer column;
        integer tallest;
        begin
            level = 0;
            tallest = target + 1;
            while (tallest > target && level < LEVEL_LIMIT) begin
                tallest = 0;
                for (column = 0; column < ACC_W; column = column + 1)
                    if (height(level, column) > tallest)
                        tallest = height(level, column);
                if (tallest > target)
                    level = level + 1;
            end
            level_count = level;
        end
    endfunction

    localparam integer LEVELS = level_count(2);
    localparam integer STAGE1_END = (STAGE1_LEVELS < LEVELS) ? STAGE1_LEVELS : LEVELS;
    localparam integer STAGE2_END = (STAGE1_LEVELS + STAGE2_LEVELS < LEVELS) ? STAGE1_LEVELS + STAGE2_LEVELS : LEVELS;

    genvar channel;
    genvar tap;
    genvar digit;
    genvar phase;
    genvar level;
    genvar column;
    genvar group;
    genvar index;
    genvar copy;

    // Control bus pipeline
    reg [`CTL_W-1:0] ctl_stage1;
    reg [`CTL_W-1:0] ctl_stage2;
    reg [`CTL_W-1:0] ctl_stage3;
    reg [`CTL_W-1:0] ctl_stage4;
    reg [`CTL_W-1:0] ctl_stage5;
    wire [`CTL_W-1:0] ctl_keep = ~({`CTL_W{core_reset}} & CONTROL_BITS);

    always @(posedge clk) begin
        ctl_stage1 <= i_ctl & ctl_keep;
        ctl_stage2 <= ctl_stage1 & ctl_keep;
        ctl_stage3 <= ctl_stage2 & ctl_keep;
        ctl_stage4 <= ctl_stage3 & ctl_keep;
        ctl_stage5 <= ctl_stage4 & ctl_keep;
    end

    assign o_ctl = ctl_stage5;

    // Booth digits of the taps: one, two and negate, six per tap
    wire [2*TAPS*DIGITS-1:0] recoded_one;
    wire [2*TAPS*DIGITS-1:0] recoded_two;
    wire [2*TAPS*DIGITS-1:0] recoded_negate;

    for (channel = 0; channel < 2; channel = channel + 1) begin : g_recode_channel
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_recode_tap
            wire [11:0] coefficient = (channel == 0) ? taps_sum[tap*12 +: 12] : taps_diff[tap*12 +: 12];
            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_recode_digit
                localparam integer INDEX = (channel * TAPS + tap) * DIGITS + digit;
                wire high = coefficient[2*digit+1];
                wire middle = coefficient[2*digit];
                wire low;
                if (digit == 0) begin : g_lowest
                    assign low = 1'b0;
                end else begin : g_upper
                    assign low = coefficient[2*digit-1];
                end
                assign recoded_one[INDEX] = middle ^ low;
                assign recoded_two[INDEX] = (high & ~middle & ~low) | (~high & middle & low);
                assign recoded_negate[INDEX] = high;
            end
        end
    end

    // Digit working registers, one copy per pair of phases
    wire first_beat = i_ctl[`CTL_VALID] & i_ctl[`CTL_FIRST];
    wire tap_clk;

    htp_clock_gate u_tap_gate (
        .clk       (clk),
        .enable    (first_beat),
        .scan_en   (scan_en),
        .gated_clk (tap_clk)
    );

    for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_digits
        reg [2*TAPS*DIGITS-1:0] booth_one;
        reg [2*TAPS*DIGITS-1:0] booth_two;
        reg [2*TAPS*DIGITS-1:0] booth_negate;

        always @(posedge tap_clk) begin
            booth_one <= recoded_one;
            booth_two <= recoded_two;
            booth_negate <= recoded_negate;
        end
    end

    // Sample registers, oldest sample lowest
    reg [43:0] current_sum;
    reg [43:0] current_diff;
    reg [HISTORY*11-1:0] history_sum;
    reg [HISTORY*11-1:0] history_diff;
    wire [SPAN*11-1:0] window_sum = {current_sum, history_sum};
    wire [SPAN*11-1:0] window_diff = {current_diff, history_diff};

    always @(posedge clk) begin
        current_sum <= i_sum;
        current_diff <= i_diff;
        history_sum <= first_beat ? {HISTORY*11{1'b0}} : window_sum[SPAN*11-1 -: HISTORY*11];
        history_diff <= first_beat ? {HISTORY*11{1'b0}} : window_diff[SPAN*11-1 -: HISTORY*11];
    end

    // Compression tree of all eight outputs, one vector per level. Level 0
    // holds the partial products, and the levels that end the first two stages
    // are registered.
    for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
        localparam integer BITS = column_offset(level, ACC_W);
        wire [OUTPUTS*BITS-1:0] bits;

        if (level == 0) begin : g_products
            for (channel = 0; channel < 2; channel = channel + 1) begin : g_channel
                for (phase = 0; phase < 4; phase = phase + 1) begin : g_phase
                    localparam integer BASE = (channel * 4 + phase) * BITS;
                    for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
                        localparam integer SAMPLE = HISTORY + phase - tap;
                        wire [10:0] sample = (channel == 0) ? window_sum[SAMPLE*11 +: 11] : window_diff[SAMPLE*11 +: 11];
                        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
                            localparam integer INDEX = (channel * TAPS + tap) * DIGITS + digit;
                            localparam integer COPY = phase / PHASES_PER_COPY;
                            wire one = g_digits[COPY].booth_one[INDEX];
                            wire two = g_digits[COPY].booth_two[INDEX];
                            wire negate = g_digits[COPY].booth_negate[INDEX];
                            wire [11:0] multiple = ({12{one}} & {sample[10], sample})
                                                 | ({12{two}} & {sample, 1'b0});
                            wire [11:0] signed_row = multiple ^ {12{negate}};
                            wire [11:0] row = {~signed_row[11], signed_row[10:0]};

                            for (index = 0; index < 12; index = index + 1) begin : g_bit
                                localparam integer COLUMN = 2 * digit + index;
                                localparam integer SLOT = column_offset(0, COLUMN) + digit_slot(COLUMN, digit) + tap;
                                assign bits[BASE + SLOT] = row[index];
                            end

                            // Two's complement carry of a negated row
                            localparam integer NEGATE_SLOT = column_offset(0, 2 * digit) + digit_slot(2 * digit, DIGITS) + tap;
                            assign bits[BASE + NEGATE_SLOT] = negate;
                        end
                    end

                    // Constant row
                    for (column = 0; column < ACC_W; column = column + 1) begin : g_constant
                        if (ROUNDING_OFFSET[column]) begin : g_set
                            assign bits[BASE + column_offset(0, column) + product_height(column)] = 1'b1;
                        end
                    end
                end
            end
        end else begin : g_compress
            localparam integer IN_BITS = column_offset(level - 1, ACC_W);
            wire [OUTPUTS*BITS-1:0] result;

            for (index = 0; index < OUTPUTS; index = index + 1) begin : g_output
                for (column = 0; column < ACC_W; column = column + 1) begin : g_column
                    localparam integer HEIGHT = height(level - 1, column);
                    localparam integer FULL = HEIGHT / 3;
                    localparam integer HALF = (HEIGHT % 3 == 2) ? 1 : 0;
                    localparam integer PASS = HEIGHT - 3 * FULL - 2 * HALF;
                    localparam integer IN_BASE = index * IN_BITS + column_offset(level - 1, column);
                    localparam integer OUT_BASE = index * BITS + column_offset(level, column);

                    // Carries go behind the next column's sums and passed bits
                    localparam integer NEXT_HEIGHT = (column + 1 < ACC_W) ? height(level - 1, column + 1) : 0;
                    localparam integer NEXT_KEPT = NEXT_HEIGHT / 3 + NEXT_HEIGHT % 3 - ((NEXT_HEIGHT % 3 == 2) ? 1 : 0);
                    localparam integer CARRY_BASE = index * BITS + column_offset(level, column + 1) + NEXT_KEPT;

                    for (group = 0; group < FULL; group = group + 1) begin : g_full
                        wire first = g_level[level-1].bits[IN_BASE + 3*group];
                        wire second = g_level[level-1].bits[IN_BASE + 3*group + 1];
                        wire third = g_level[level-1].bits[IN_BASE + 3*group + 2];
                        assign result[OUT_BASE + group] = first ^ second ^ third;
                        if (column + 1 < ACC_W) begin : g_carry
                            assign result[CARRY_BASE + group] = (first & second) | (first & third) | (second & third);
                        end
                    end

                    if (HALF == 1) begin : g_half
                        wire first = g_level[level-1].bits[IN_BASE + 3*FULL];
                        wire second = g_level[level-1].bits[IN_BASE + 3*FULL + 1];
                        assign result[OUT_BASE + FULL] = first ^ second;
                        if (column + 1 < ACC_W) begin : g_carry
                            assign result[CARRY_BASE + FULL] = first & second;
                        end
                    end

                    if (PASS == 1) begin : g_pass
                        assign result[OUT_BASE + FULL] = g_level[level-1].bits[IN_BASE + 3*FULL];
                    end
                end
            end

            if (level == STAGE1_END || level == STAGE2_END) begin : g_stage
                reg [OUTPUTS*BITS-1:0] stored;
                always @(posedge clk)
                    stored <= result;
                assign bits = stored;
            end else begin : g_through
                assign bits = result;
            end
        end
    end

    // Low half of the final adder
    localparam integer FINAL_BITS = column_offset(LEVELS, ACC_W);
    localparam integer HIGH_W = ACC_W - SPLIT;
    reg [OUTPUTS*HIGH_W-1:0] high_first;
    reg [OUTPUTS*HIGH_W-1:0] high_second;
    reg [OUTPUTS*(SPLIT-6)-1:0] low_kept;
    reg [OUTPUTS-1:0] low_carry;

    for (index = 0; index < OUTPUTS; index = index + 1) begin : g_low
        wire [ACC_W-1:0] row_first;
        wire [ACC_W-1:0] row_second;

        for (column = 0; column < ACC_W; column = column + 1) begin : g_column
            localparam integer HEIGHT = height(LEVELS, column);
            localparam integer BASE = index * FINAL_BITS + column_offset(LEVELS, column);
            if (HEIGHT >= 1) begin : g_first
                assign row_first[column] = g_level[LEVELS].bits[BASE];
            end else begin : g_first_empty
                assign row_first[column] = 1'b0;
            end
            if (HEIGHT == 2) begin : g_second
                assign row_second[column] = g_level[LEVELS].bits[BASE + 1];
            end else begin : g_second_empty
                assign row_second[column] = 1'b0;
            end
        end

        // The low six bits only feed the carry into the kept part.
        wire [SPLIT:0] low_total = {1'b0, row_first[SPLIT-1:0]} + {1'b0, row_second[SPLIT-1:0]};
        wire [5:0] unused_fraction = low_total[5:0];

        always @(posedge clk) begin
            high_first[index*HIGH_W +: HIGH_W] <= row_first[ACC_W-1:SPLIT];
            high_second[index*HIGH_W +: HIGH_W] <= row_second[ACC_W-1:SPLIT];
            low_kept[index*(SPLIT-6) +: SPLIT-6] <= low_total[SPLIT-1:6];
            low_carry[index] <= low_total[SPLIT];
        end
    end

    // High half of the final adder and saturation to 16 bits
    reg [OUTPUTS*16-1:0] result_q;
    wire [OUTPUTS*16-1:0] saturated;

    for (index = 0; index < OUTPUTS; index = index + 1) begin : g_high
        wire [HIGH_W-1:0] high_total = high_first[index*HIGH_W +: HIGH_W]
                                     + high_second[index*HIGH_W +: HIGH_W]
                                     + {{HIGH_W-1{1'b0}}, low_carry[index]};
        wire [ROUNDED_W-1:0] value = {high_total, low_kept[index*(SPLIT-6) +: SPLIT-6]};
        wire [ROUNDED_W-16:0] top = value[ROUNDED_W-1:15];
        wire in_range = (&top) | ~(|top);
        wire [15:0] limit = {value[ROUNDED_W-1], {15{~value[ROUNDED_W-1]}}};
        assign saturated[index*16 +: 16] = in_range ? value[15:0] : limit;
    end

    always @(posedge clk)
        result_q <= saturated;

    assign o_sum = result_q[63:0];
    assign o_diff = result_q[127:64];

endmodule
