// ============================================================================
// psw_ingress_input.v  Receive FIFO input buffer of one port
// ============================================================================
`default_nettype none

module psw_ingress_input (
    input  wire        clk,
    input  wire [2:0]  rst_n,

    input  wire        rxf_valid,
    input  wire [30:0] rxf_word,        // {code, bad, eof, count, data}
    output wire        rxf_pop,
    input  wire        port_down,

    input  wire        take,            // head consumed by the fill
    output wire        head_valid,
    output reg  [30:0] head
);

    // ------------------------------------------------------------------------
    // Control, triplicated with one shared next state
    // ------------------------------------------------------------------------
    // [0] pop, [3:1] slots in use as a thermometer
    wire [3:0] own0, own1, own2, vote;
    wire [3:0] next;
    wire [2:0] rst = ~rst_n;

    psw_tmr_copy #(.W(4), .INIT(4'd0), .VOTE(1)) u_copy0 (
        .clk (clk), .rst (rst[0]), .d (next), .other_a (own1), .other_b (own2),
        .own (own0), .q (vote));
    psw_tmr_copy #(.W(4), .INIT(4'd0), .VOTE(0)) u_copy1 (
        .clk (clk), .rst (rst[1]), .d (next), .other_a (own0), .other_b (own2),
        .own (own1), .q ());
    psw_tmr_copy #(.W(4), .INIT(4'd0), .VOTE(0)) u_copy2 (
        .clk (clk), .rst (rst[2]), .d (next), .other_a (own0), .other_b (own1),
        .own (own2), .q ());

    // The port sees the pop flop of copy 0 itself, and the slot count follows
    // that flop rather than the vote. An upset of it that pops a word unasked
    // then lands in the third slot, and one that withholds a pop stores nothing.
    assign rxf_pop = own0[0];

    wire [2:0] used = vote[3:1];
    wire       in   = rxf_pop && rxf_valid && !port_down;

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------
    // A pop is asked for only if the slots in use after this cycle, counting
    // the word that this cycle's pop may bring, leave one free. It does not
    // wait for rxf_valid, so two slots carry one word per cycle. Both
    // outcomes of the fill's take are formed first, and the take, which is
    // the latest signal, selects last.
    wire [2:0] left       = take ? {1'b0, used[2:1]} : used;
    wire [2:0] kept       = in ? {used[1:0], 1'b1} : used;
    wire [2:0] moved      = in ? {used[2:1], 1'b1} : {1'b0, used[2:1]};
    wire       pop_kept   = !(rxf_pop ? used[0] : used[1]);
    wire       pop_moved  = !(rxf_pop ? used[1] : used[2]);
    wire [3:0] next_kept  = {kept, pop_kept};
    wire [3:0] next_moved = {moved, pop_moved};

    assign next = port_down ? 4'b0001 : take ? next_moved : next_kept;

    assign head_valid = used[0];

    // ------------------------------------------------------------------------
    // Word slots
    // ------------------------------------------------------------------------
    reg [30:0] slot1, slot2;

    // A slot whose word stays takes the one behind it when the head is
    // consumed, and a free slot loads the input whether a word comes or not.
    always @(posedge clk) begin
        head  <= !left[0] ? rxf_word : take ? slot1 : head;
        slot1 <= !left[1] ? rxf_word : take ? slot2 : slot1;
        slot2 <= !left[2] ? rxf_word : slot2;
    end

endmodule

`default_nettype wire
