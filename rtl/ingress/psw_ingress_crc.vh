// ============================================================================
// psw_ingress_crc.vh  Header CRC-16 and address hash CRC-32
// ============================================================================

// CRC-16/CCITT-FALSE over six bytes, byte 0 first, most significant bit first
function [15:0] crc16_header;
    input [47:0] bytes;                 // byte i at [8i+7:8i]
    integer i, b;
    reg [15:0] c;
    reg        fb;
    begin
        c = 16'hFFFF;
        for (i = 0; i < 6; i = i + 1)
            for (b = 7; b >= 0; b = b - 1) begin
                fb = c[15] ^ bytes[8*i + b];
                c  = {c[14:0], 1'b0} ^ (fb ? 16'h1021 : 16'h0000);
            end
        crc16_header = c;
    end
endfunction

// Ethernet FCS of a MAC address, first address byte at [47:40]
function [31:0] crc32_mac;
    input [47:0] mac;
    integer i, b;
    reg [31:0] c;
    reg        fb;
    begin
        c = 32'hFFFFFFFF;
        for (i = 0; i < 6; i = i + 1)
            for (b = 0; b < 8; b = b + 1) begin
                fb = c[0] ^ mac[47 - 8*i - 7 + b];
                c  = {1'b0, c[31:1]} ^ (fb ? 32'hEDB88320 : 32'h0);
            end
        crc32_mac = ~c;
    end
endfunction

// Input bits that reach bit j of each CRC. The CRCs are linear, so each bit
// is written as one XOR of its input bits, which maps into a balanced tree
// rather than the chain of the serial form.
function [47:0] crc16_column;
    input integer j;
    integer k;
    reg [15:0] zero, one;
    begin
        zero = crc16_header(48'd0);
        for (k = 0; k < 48; k = k + 1) begin
            one = crc16_header(48'd1 << k);
            crc16_column[k] = one[j] ^ zero[j];
        end
    end
endfunction

function [47:0] crc32_column;
    input integer j;
    integer k;
    reg [31:0] zero, one;
    begin
        zero = crc32_mac(48'd0);
        for (k = 0; k < 48; k = k + 1) begin
            one = crc32_mac(48'd1 << k);
            crc32_column[k] = one[j] ^ zero[j];
        end
    end
endfunction
