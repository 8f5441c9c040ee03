module pdc_length_decoder (
    input clk,
    input [119:0] bytes_in,
    input [1:0] mode,
    output [3:0] length
);

    // operating mode
    wire mode16;
    wire mode32;
    wire mode64;
    assign mode16 = mode == 2'b00;
    assign mode32 = mode == 2'b01;
    assign mode64 = mode[1];

    // prefix bytes
    wire [14:0] prefix;
    wire [14:0] operand_prefix;
    wire [14:0] address_prefix;

    genvar i;
    generate
        for (i = 0; i < 15; i = i + 1) begin : classify
            wire [7:0] value;
            wire segment;
            wire size;
            wire lock;
            wire rex;
            assign value = bytes_in[8*i+7:8*i];
            assign segment = value[7:5] == 3'b001 & value[2:0] == 3'b110;
            assign size = value[7:2] == 6'b011001;
            assign lock = value[7:2] == 6'b111100 & value[1:0] != 2'b01;
            assign rex = mode64 & value[7:4] == 4'b0100;
            assign prefix[i] = segment | size | lock | rex;
            assign operand_prefix[i] = value[7:5] == 3'b011 & value[1:0] == 2'b10;
            assign address_prefix[i] = value[7:5] == 3'b011 & value[1:0] == 2'b11;
        end
    endgenerate

    // prefix run and opcode position
    wire [15:0] run;
    wire [15:0] first;
    wire [3:0] coarse;
    wire [3:0] fine;
    wire [3:0] position;
    assign run[0] = 1'b1;
    assign first[15] = run[15];

    generate
        for (i = 1; i < 16; i = i + 1) begin : run_scan
            assign run[i] = &prefix[i-1:0];
        end
        for (i = 0; i < 15; i = i + 1) begin : first_scan
            assign first[i] = run[i] & ~run[i+1];
        end
        for (i = 0; i < 4; i = i + 1) begin : fine_select
            assign fine[i] = first[i] | first[i+4] | first[i+8] | first[i+12];
        end
    endgenerate

    assign coarse[0] = ~run[4];
    assign coarse[1] = run[4] & ~run[8];
    assign coarse[2] = run[8] & ~run[12];
    assign coarse[3] = run[12];
    assign position[3] = run[8];
    assign position[2] = coarse[1] | coarse[3];
    assign position[1] = fine[2] | fine[3];
    assign position[0] = fine[1] | fine[3];

    // last prefix and six bytes from the opcode on
    // Byte 14 is left out of the window, because an instruction that reaches it is at least 15 bytes long.
    wire [175:0] padded;
    wire [79:0] near;
    wire [55:0] window;
    assign padded = {56'b0, bytes_in[111:0], 8'b0};
    assign near = {80{coarse[0]}} & padded[79:0] | {80{coarse[1]}} & padded[111:32] | {80{coarse[2]}} & padded[143:64] | {80{coarse[3]}} & padded[175:96];
    assign window = {56{fine[0]}} & near[55:0] | {56{fine[1]}} & near[63:8] | {56{fine[2]}} & near[71:16] | {56{fine[3]}} & near[79:24];

    wire [4:0] last_prefix;
    wire unused_window;
    assign last_prefix = window[7:3];
    assign unused_window = ^{window[55:51], window[45:43], window[2:0]};

    // operand and address size
    wire has_operand;
    wire has_address;
    wire wide;
    wire operand16;
    wire operand64;
    wire address16;
    wire address64;
    assign has_operand = |(operand_prefix & run[15:1]);
    assign has_address = |(address_prefix & run[15:1]);
    assign wide = mode64 & last_prefix == 5'b01001;
    assign operand16 = mode16 ? ~has_operand : has_operand & ~wide;
    assign operand64 = wide;
    assign address16 = mode16 ? ~has_address : mode32 & has_address;
    assign address64 = mode64 & ~has_address;

    // stage register
    reg [3:0] position_q;
    reg operand16_q;
    reg operand64_q;
    reg address16_q;
    reg address64_q;
    reg mode64_q;
    reg [7:0] byte0;
    reg [7:0] byte1;
    reg [7:0] byte2;
    reg [7:0] byte3;
    reg [7:6] byte4_mod;
    reg [2:0] byte4_rm;
    reg [2:0] byte5_base;

    always @(posedge clk) begin
        position_q <= position;
        operand16_q <= operand16;
        operand64_q <= operand64;
        address16_q <= address16;
        address64_q <= address64;
        mode64_q <= mode64;
        byte0 <= window[15:8];
        byte1 <= window[23:16];
        byte2 <= window[31:24];
        byte3 <= window[39:32];
        byte4_mod <= window[47:46];
        byte4_rm <= window[42:40];
        byte5_base <= window[50:48];
    end

    // escape and vex bytes
    wire relative16;
    wire escape;
    wire escape38;
    wire escape3a;
    wire vex;
    wire vex3;
    wire map38;
    wire map3a;
    wire plain2;
    wire plain3;
    wire vex_imm2;
    wire vex_imm3;
    assign relative16 = operand16_q & ~mode64_q;
    assign escape = byte0 == 8'h0f;
    assign escape38 = byte1 == 8'h38;
    assign escape3a = byte1 == 8'h3a;
    assign vex = byte0[7:1] == 7'b1100010 & (mode64_q | byte1[7:6] == 2'b11);
    assign vex3 = ~byte0[0];
    assign map38 = byte1[4:0] == 5'd2;
    assign map3a = byte1[4:0] == 5'd3;
    assign plain2 = byte2 == 8'h77;
    assign plain3 = byte3 == 8'h77;
    assign vex_imm2 = byte2[7:2] == 6'b011100 | byte2 == 8'hc2 | byte2[7:2] == 6'b110001 & byte2[1:0] != 2'b11;
    assign vex_imm3 = byte3[7:2] == 6'b011100 | byte3 == 8'hc2 | byte3[7:2] == 6'b110001 & byte3[1:0] != 2'b11;

    // modrm extension at bytes 1 to 4
    wire [19:0] modrm_fields;
    wire [11:0] base_fields;
    wire [11:0] extension;
    assign modrm_fields = {byte4_mod, byte4_rm, byte3[7:6], byte3[2:0], byte2[7:6], byte2[2:0], byte1[7:6], byte1[2:0]};
    assign base_fields = {byte5_base, byte4_rm, byte3[2:0], byte2[2:0]};

    generate
        for (i = 1; i < 5; i = i + 1) begin : address_form
            wire [1:0] mod;
            wire [2:0] rm;
            wire [2:0] base;
            wire sib;
            wire [2:0] short_form;
            wire [2:0] long_form;
            assign mod = modrm_fields[5*i-1:5*i-2];
            assign rm = modrm_fields[5*i-3:5*i-5];
            assign base = base_fields[3*i-1:3*i-3];
            assign sib = rm == 3'b100 & mod != 2'b11;
            assign short_form[0] = mod == 2'b01;
            assign short_form[1] = mod == 2'b10 | mod == 2'b00 & rm == 3'b110;
            assign short_form[2] = 1'b0;
            assign long_form[0] = mod == 2'b01 ^ sib;
            assign long_form[1] = mod == 2'b01 & sib;
            assign long_form[2] = mod == 2'b10 | mod == 2'b00 & (rm == 3'b101 | sib & base == 3'b101);
            assign extension[3*i-1:3*i-3] = address16_q ? short_form : long_form;
        end
    endgenerate

    // opcode map
    wire one;
    wire two;
    wire three;
    wire vex2;
    wire vex_long;
    wire vex_map0f;
    wire vex_map3a;
    wire vex_plain;
    wire vex_imm;
    assign one = ~escape & ~vex;
    assign two = escape & ~escape38 & ~escape3a;
    assign three = escape & (escape38 | escape3a);
    assign vex2 = vex & ~vex3;
    assign vex_long = vex & vex3;
    assign vex_map0f = vex2 | vex_long & ~map38 & ~map3a;
    assign vex_map3a = vex_long & map3a;
    assign vex_plain = vex3 ? plain3 : plain2;
    assign vex_imm = vex3 ? vex_imm3 : vex_imm2;

    // one-byte map
    wire group_imm;
    wire one_modrm;
    wire one_imm8;
    wire one_immz;
    wire one_relative;
    wire one_operand;
    wire one_far;
    wire one_offset;
    wire one_imm16;
    wire one_imm24;
    assign group_imm = byte1[5:4] == 2'b00;
    assign one_modrm = byte0[7:6] == 2'b00 & ~byte0[2] | byte0 == 8'h62 | byte0 == 8'h63 | byte0 == 8'h69 | byte0 == 8'h6b | byte0[7:4] == 4'h8 | byte0[7:1] == 7'b1100000 | byte0[7:2] == 6'b110001 | byte0[7:2] == 6'b110100 | byte0[7:3] == 5'b11011 | byte0[7:1] == 7'b1111011 | byte0[7:1] == 7'b1111111;
    assign one_imm8 = byte0[7:6] == 2'b00 & byte0[2:0] == 3'b100 | byte0[7:1] == 7'b0110101 | byte0[7:4] == 4'h7 | byte0 == 8'h80 | byte0[7:1] == 7'b1000001 | byte0 == 8'ha8 | byte0[7:3] == 5'b10110 | byte0[7:1] == 7'b1100000 | byte0 == 8'hc6 | byte0 == 8'hcd | byte0[7:1] == 7'b1101010 | byte0[7:3] == 5'b11100 | byte0 == 8'heb | byte0 == 8'hf6 & group_imm;
    assign one_immz = byte0[7:6] == 2'b00 & byte0[2:0] == 3'b101 | byte0[7:1] == 7'b0110100 | byte0 == 8'h81 | byte0 == 8'ha9 | byte0 == 8'hc7 | byte0 == 8'hf7 & group_imm;
    assign one_relative = byte0[7:1] == 7'b1110100;
    assign one_operand = byte0[7:3] == 5'b10111;
    assign one_far = byte0 == 8'h9a | byte0 == 8'hea;
    assign one_offset = byte0[7:2] == 6'b101000;
    assign one_imm16 = byte0 == 8'hc2 | byte0 == 8'hca;
    assign one_imm24 = byte0 == 8'hc8;

    // two-byte map
    wire two_modrm;
    wire two_imm8;
    wire two_relative;
    assign two_modrm = ~(byte1[7:3] == 5'b00001 & byte1 != 8'h0d & byte1 != 8'h0f | byte1[7:2] == 6'b000001 & byte1[1:0] != 2'b00 | byte1[7:3] == 5'b00110 | byte1 == 8'h39 | byte1[7:2] == 6'b001111 | byte1 == 8'h3b | byte1 == 8'h77 | byte1[7:4] == 4'h8 | byte1[7:2] == 6'b101000 & byte1[1:0] != 2'b11 | byte1[7:2] == 6'b101010 & byte1[1:0] != 2'b11 | byte1[7:3] == 5'b11001);
    assign two_imm8 = byte1[7:2] == 6'b011100 | byte1 == 8'ha4 | byte1 == 8'hac | byte1 == 8'hba | byte1 == 8'hc2 | byte1[7:2] == 6'b110001 & byte1[1:0] != 2'b11 | byte1 == 8'h0f;
    assign two_relative = byte1[7:4] == 4'h8;

    // opcode, modrm and address bytes
    wire modrm;
    wire [2:0] opcode_bytes;
    wire [2:0] address_bytes;
    wire [3:0] modrm_bytes;
    wire [4:0] opcode_end;
    wire [4:0] modrm_end;
    assign modrm = one & one_modrm | two & two_modrm | three | vex & ~(vex_map0f & vex_plain);
    assign opcode_bytes[0] = one | three | vex2;
    assign opcode_bytes[1] = two | three | vex2;
    assign opcode_bytes[2] = vex_long;
    assign address_bytes = one ? extension[2:0] : two ? extension[5:3] : vex_long ? extension[11:9] : extension[8:6];
    assign modrm_bytes = {1'b0, address_bytes} + 4'd1;
    assign opcode_end = {1'b0, position_q} + {2'b00, opcode_bytes};
    assign modrm_end = opcode_end + {1'b0, modrm_bytes};

    // immediate bytes
    wire size1;
    wire size2;
    wire size3;
    wire size4;
    wire size6;
    wire size8;
    wire [3:0] immediate_bytes;
    assign size1 = one & one_imm8 | two & two_imm8 | escape & escape3a | vex_map3a | vex_map0f & vex_imm;
    assign size2 = one & (one_imm16 | one_immz & operand16_q | one_relative & relative16 | one_operand & operand16_q | one_offset & address16_q) | two & two_relative & relative16;
    assign size3 = one & one_imm24;
    assign size4 = one & (one_immz & ~operand16_q | one_relative & ~relative16 | one_operand & ~operand16_q & ~operand64_q | one_far & ~mode64_q & operand16_q | one_offset & ~address16_q & ~address64_q) | two & two_relative & ~relative16;
    assign size6 = one & one_far & ~mode64_q & ~operand16_q;
    assign size8 = one & (one_operand & operand64_q | one_offset & address64_q);
    assign immediate_bytes[0] = size1 | size3;
    assign immediate_bytes[1] = size2 | size3 | size6;
    assign immediate_bytes[2] = size4 | size6;
    assign immediate_bytes[3] = size8;

    // total with saturation at fifteen
    wire [4:0] header_end;
    wire [5:0] total;
    assign header_end = modrm ? modrm_end : opcode_end;
    assign total = {1'b0, header_end} + {2'b00, immediate_bytes};
    assign length = total[3:0] | {4{total[5] | total[4]}};

endmodule
