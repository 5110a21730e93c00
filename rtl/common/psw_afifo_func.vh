// ============================================================================
// psw_afifo_func.vh  Pointer functions of the asynchronous FIFO
// ============================================================================
// Included inside a module that defines PW, the pointer width.

    function [PW-1:0] to_gray;
        input [PW-1:0] b;
        to_gray = b ^ (b >> 1);
    endfunction

    // One more, written as logic. As an adder it becomes a carry chain,
    // which LUT mapping treats as a deep box.
    function [PW-1:0] plus_one;
        input [PW-1:0] b;
        integer i;
        for (i = 0; i < PW; i = i + 1)
            plus_one[i] = b[i] ^ ((b & ((1 << i) - 1)) == ((1 << i) - 1));
    endfunction

    // The settle count steps as logic: yosys maps every adder to a carry
    // chain, which sits in the control cones as a deep box.
    function [1:0] settle_step;
        input [1:0] s;
        settle_step = {s[1] || s[0], s[1] || !s[0]};
    endfunction
