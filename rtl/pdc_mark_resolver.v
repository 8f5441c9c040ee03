module pdc_mark_resolver (
    input clk,
    input [127:0] lengths,
    input [4:0] redirect_entry,
    output [511:0] starts,
    output [63:0] exits,
    output [79:0] last_starts,
    output [15:0] chain_ends_inside
);

    // input register
    reg [127:0] lengths_q;
    reg [4:0] entry_q;

    always @(posedge clk) begin
        lengths_q <= lengths;
        entry_q <= redirect_entry;
    end

    // chains within each half segment of four positions
    wire [47:0] half_marks;
    wire [127:0] half_exit;
    wire [31:0] half_last;

    genvar g;
    genvar s;
    genvar u;
    genvar k;
    genvar t;
    generate
        for (g = 0; g < 8; g = g + 1) begin : half
            wire [3:0] length0;
            wire [3:0] length1;
            wire [3:0] length2;
            wire [3:0] length3;
            wire [3:0] crossing;
            wire [15:0] beyond;
            wire reach01;
            wire reach02;
            wire reach03;
            wire reach12;
            wire reach13;
            wire reach23;
            wire [3:0] last0;
            wire [3:1] last1;
            wire [3:2] last2;
            assign length0 = lengths_q[16*g+3:16*g];
            assign length1 = lengths_q[16*g+7:16*g+4];
            assign length2 = lengths_q[16*g+11:16*g+8];
            assign length3 = lengths_q[16*g+15:16*g+12];

            assign crossing[0] = length0 >= 4'd4;
            assign crossing[1] = length1 >= 4'd3;
            assign crossing[2] = length2 >= 4'd2;
            assign crossing[3] = length3 != 4'd0;
            assign beyond[3:0] = length0 - 4'd4;
            assign beyond[7:4] = length1 - 4'd3;
            assign beyond[11:8] = length2 - 4'd2;
            assign beyond[15:12] = length3 - 4'd1;

            assign reach01 = length0 == 4'd1;
            assign reach02 = length0 == 4'd2 | reach01 & length1 == 4'd1;
            assign reach03 = length0 == 4'd3 | reach01 & length1 == 4'd2 | reach02 & length2 == 4'd1;
            assign reach12 = length1 == 4'd1;
            assign reach13 = length1 == 4'd2 | reach12 & length2 == 4'd1;
            assign reach23 = length2 == 4'd1;

            assign last0 = {reach03, reach02, reach01, 1'b1} & crossing;
            assign last1 = {reach13, reach12, 1'b1} & crossing[3:1];
            assign last2 = {reach23, 1'b1} & crossing[3:2];

            assign half_marks[6*g+5:6*g] = {reach23, reach13, reach12, reach03, reach02, reach01};
            assign half_exit[16*g+3:16*g] = {4{last0[0]}} & beyond[3:0] | {4{last0[1]}} & beyond[7:4] | {4{last0[2]}} & beyond[11:8] | {4{last0[3]}} & beyond[15:12];
            assign half_exit[16*g+7:16*g+4] = {4{last1[1]}} & beyond[7:4] | {4{last1[2]}} & beyond[11:8] | {4{last1[3]}} & beyond[15:12];
            assign half_exit[16*g+11:16*g+8] = {4{last2[2]}} & beyond[11:8] | {4{last2[3]}} & beyond[15:12];
            assign half_exit[16*g+15:16*g+12] = beyond[15:12];

            // Only the upper two segments keep last starts, because a chain always ends with a start at position 17 or above.
            if (g >= 4) begin : late
                assign half_last[8*g-31:8*g-32] = {last0[3] | last0[2], last0[3] | last0[1]};
                assign half_last[8*g-29:8*g-30] = {last1[3] | last1[2], last1[3] | last1[1]};
                assign half_last[8*g-27:8*g-28] = {1'b1, last2[3]};
                assign half_last[8*g-25:8*g-26] = 2'b11;
            end
        end
    endgenerate

    // segment tables for each entry offset 0 to 7
    wire [63:0] cross_marks;
    wire [127:0] table_exit;
    wire [47:0] table_last;

    generate
        for (s = 0; s < 4; s = s + 1) begin : segment
            wire [15:0] high_marks;
            assign high_marks = {4'b1000, half_marks[12*s+11], 3'b100, half_marks[12*s+10:12*s+9], 2'b10, half_marks[12*s+8:12*s+6], 1'b1};

            for (u = 0; u < 4; u = u + 1) begin : low
                wire [3:0] into;
                wire [3:0] select;
                wire stays;
                assign into = half_exit[32*s+4*u+3:32*s+4*u];
                assign stays = into[3:2] == 2'b00;
                assign select[0] = stays & into[1:0] == 2'd0;
                assign select[1] = stays & into[1:0] == 2'd1;
                assign select[2] = stays & into[1:0] == 2'd2;
                assign select[3] = stays & into[1:0] == 2'd3;
                assign cross_marks[16*s+4*u+3:16*s+4*u] = {4{select[0]}} & high_marks[3:0] | {4{select[1]}} & high_marks[7:4] | {4{select[2]}} & high_marks[11:8] | {4{select[3]}} & high_marks[15:12];
                assign table_exit[32*s+4*u+3:32*s+4*u] = stays ? half_exit[32*s+16+4*into[1:0]+:4] : into - 4'd4;
                if (s >= 2) begin : late
                    assign table_last[24*s+3*u-46:24*s+3*u-48] = stays ? {1'b1, half_last[16*s-24+2*into[1:0]+:2]} : {1'b0, half_last[16*s+2*u-31:16*s+2*u-32]};
                end
            end

            for (u = 4; u < 8; u = u + 1) begin : high
                assign table_exit[32*s+4*u+3:32*s+4*u] = half_exit[32*s+4*u+3:32*s+4*u];
                if (s >= 2) begin : late
                    assign table_last[24*s+3*u-46:24*s+3*u-48] = {1'b1, half_last[16*s+2*u-31:16*s+2*u-32]};
                end
            end
        end
    endgenerate

    // redirect entry through the first segment
    wire [3:0] redirect_into;
    wire redirect_early;
    assign redirect_into = table_exit[4*entry_q[2:0]+:4];
    assign redirect_early = entry_q[4:3] == 2'b00;

    // middle register
    reg [47:0] half_marks_q;
    reg [63:0] cross_marks_q;
    reg [127:0] exit_q;
    reg [47:0] last_q;
    reg [4:0] entry_middle;
    reg [3:0] redirect_into_q;
    reg redirect_early_q;

    always @(posedge clk) begin
        half_marks_q <= half_marks;
        cross_marks_q <= cross_marks;
        exit_q <= table_exit;
        last_q <= table_last;
        entry_middle <= entry_q;
        redirect_into_q <= redirect_into;
        redirect_early_q <= redirect_early;
    end

    // mark tables and one-hot exit offsets, shared by all entries
    wire [255:0] marks_table;
    wire [359:0] exit_onehot;
    wire [14:0] redirect_onehot;
    wire [7:0] exit_zero;

    generate
        for (t = 0; t < 15; t = t + 1) begin : decode_redirect
            assign redirect_onehot[t] = redirect_early_q & redirect_into_q == t;
        end

        for (s = 0; s < 4; s = s + 1) begin : marks_segment
            wire [15:0] low_marks;
            wire [15:0] high_marks;
            assign low_marks = {4'b1000, half_marks_q[12*s+5], 3'b100, half_marks_q[12*s+4:12*s+3], 2'b10, half_marks_q[12*s+2:12*s], 1'b1};
            assign high_marks = {4'b1000, half_marks_q[12*s+11], 3'b100, half_marks_q[12*s+10:12*s+9], 2'b10, half_marks_q[12*s+8:12*s+6], 1'b1};
            for (u = 0; u < 4; u = u + 1) begin : low
                assign marks_table[64*s+8*u+7:64*s+8*u] = {cross_marks_q[16*s+4*u+3:16*s+4*u], low_marks[4*u+3:4*u]};
            end
            for (u = 4; u < 8; u = u + 1) begin : high
                assign marks_table[64*s+8*u+7:64*s+8*u] = {high_marks[4*u-13:4*u-16], 4'b0000};
            end
        end

        for (u = 0; u < 8; u = u + 1) begin : decode_zero
            assign exit_zero[u] = exit_q[96+4*u+3:96+4*u] == 4'd0;
        end

        for (s = 0; s < 3; s = s + 1) begin : decode_segment
            for (u = 0; u < 8; u = u + 1) begin : decode_offset
                for (t = 0; t < 15; t = t + 1) begin : decode_value
                    assign exit_onehot[120*s+15*u+t] = exit_q[32*s+4*u+3:32*s+4*u] == t;
                end
            end
        end
    endgenerate

    // chain of every entry through the four segments
    wire [31:0] entry_onehot;
    wire [511:0] chain_starts;
    wire [63:0] chain_exits;
    wire [79:0] chain_last;
    wire [15:0] chain_inside;

    generate
        for (t = 0; t < 32; t = t + 1) begin : entry_decode
            assign entry_onehot[t] = entry_middle == t;
        end

        for (k = 0; k < 16; k = k + 1) begin : entry
            wire [31:0] origin;
            wire [44:0] offset;
            wire entered;
            wire [5:0] segment_last;
            wire [3:0] exit_value;

            if (k == 15) begin : redirect
                assign origin = entry_onehot;
            end else begin : carry
                assign origin = 32'd1 << k;
            end

            for (s = 0; s < 4; s = s + 1) begin : pass
                wire [7:0] here;
                wire [7:0] marks;

                if (s == 0) begin : origin_segment
                    assign here = origin[7:0];
                end else begin : later_segment
                    assign here = offset[15*s-8:15*s-15];
                end

                for (t = 0; t < 8; t = t + 1) begin : mark
                    wire [7:0] column;
                    for (u = 0; u < 8; u = u + 1) begin : row
                        assign column[u] = marks_table[64*s+8*u+t];
                    end
                    assign marks[t] = |(here & column);
                end

                assign chain_starts[32*k+8*s+7:32*k+8*s] = marks;
                if (s >= 2) begin : late
                    assign segment_last[3*s-4:3*s-6] = {3{here[0]}} & last_q[24*s-46:24*s-48] | {3{here[1]}} & last_q[24*s-43:24*s-45] | {3{here[2]}} & last_q[24*s-40:24*s-42] | {3{here[3]}} & last_q[24*s-37:24*s-39] | {3{here[4]}} & last_q[24*s-34:24*s-36] | {3{here[5]}} & last_q[24*s-31:24*s-33] | {3{here[6]}} & last_q[24*s-28:24*s-30] | {3{here[7]}} & last_q[24*s-25:24*s-27];
                end

                if (s < 3) begin : next
                    for (t = 0; t < 15; t = t + 1) begin : value
                        wire arrive;
                        if (s == 0 && k == 15) begin : redirected
                            assign arrive = redirect_onehot[t];
                        end else if (s > 0 && t < 7) begin : passing
                            wire [7:0] hit;
                            for (u = 0; u < 8; u = u + 1) begin : row
                                assign hit[u] = here[u] & exit_onehot[120*s+15*u+t];
                            end
                            assign arrive = |hit | offset[15*s-7+t];
                        end else begin : stopping
                            wire [7:0] hit;
                            for (u = 0; u < 8; u = u + 1) begin : row
                                assign hit[u] = here[u] & exit_onehot[120*s+15*u+t];
                            end
                            assign arrive = |hit;
                        end
                        if (t < 8) begin : entering
                            assign offset[15*s+t] = arrive | origin[8*s+8+t];
                        end else begin : leaving
                            assign offset[15*s+t] = arrive;
                        end
                    end
                end
            end

            assign exit_value = {4{offset[30]}} & exit_q[99:96] | {4{offset[31]}} & exit_q[103:100] | {4{offset[32]}} & exit_q[107:104] | {4{offset[33]}} & exit_q[111:108] | {4{offset[34]}} & exit_q[115:112] | {4{offset[35]}} & exit_q[119:116] | {4{offset[36]}} & exit_q[123:120] | {4{offset[37]}} & exit_q[127:124] | {4{offset[38]}} & 4'd0 | {4{offset[39]}} & 4'd1 | {4{offset[40]}} & 4'd2 | {4{offset[41]}} & 4'd3 | {4{offset[42]}} & 4'd4 | {4{offset[43]}} & 4'd5 | {4{offset[44]}} & 4'd6;
            assign chain_exits[4*k+3:4*k] = exit_value;
            assign chain_inside[k] = |(offset[37:30] & exit_zero) | offset[38];
            assign entered = |offset[37:30];
            assign chain_last[5*k+4:5*k] = entered ? {2'd3, segment_last[5:3]} : {2'd2, segment_last[2:0]};
        end
    endgenerate

    // output register
    reg [511:0] starts_q;
    reg [63:0] exits_q;
    reg [79:0] last_starts_q;
    reg [15:0] inside_q;

    always @(posedge clk) begin
        starts_q <= chain_starts;
        exits_q <= chain_exits;
        last_starts_q <= chain_last;
        inside_q <= chain_inside;
    end

    assign starts = starts_q;
    assign exits = exits_q;
    assign last_starts = last_starts_q;
    assign chain_ends_inside = inside_q;

endmodule
