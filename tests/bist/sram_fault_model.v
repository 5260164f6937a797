// Single-port SRAM macros with bit mask and test port, with one injectable fault.

`timescale 1ns/1ps

module sram_fault_core #(
    parameter WORDS = 512,
    parameter BITS = 64,
    parameter ADDRESS_BITS = 9
) (
    input                     A_CLK,
    input                     A_MEN,
    input                     A_WEN,
    input                     A_REN,
    input  [ADDRESS_BITS-1:0] A_ADDR,
    input  [BITS-1:0]         A_DIN,
    output [BITS-1:0]         A_DOUT,
    input  [BITS-1:0]         A_BM,
    input                     A_BIST_CLK,
    input                     A_BIST_EN,
    input                     A_BIST_MEN,
    input                     A_BIST_WEN,
    input                     A_BIST_REN,
    input  [ADDRESS_BITS-1:0] A_BIST_ADDR,
    input  [BITS-1:0]         A_BIST_DIN,
    input  [BITS-1:0]         A_BIST_BM
);

    // FAULT KINDS
    localparam NONE           = 0;
    localparam STUCK_BIT      = 1;
    localparam NO_RISE        = 2;
    localparam NO_FALL        = 3;
    localparam ADDRESS_ALIAS  = 4;
    localparam ADDRESS_DOUBLE = 5;
    localparam COUPLING_FLIP  = 6;
    localparam COUPLING_SET   = 7;
    localparam MASK_STUCK     = 8;

    integer kind = NONE;
    integer fault_address = 0;
    integer fault_bit = 0;
    integer fault_value = 0;
    integer fault_target = 0;

    // The fault goes to the instance whose path has the plusarg's name as
    // its last part or as a whole part inside it.
    function automatic bit named(string path, string name);
        string part;
        part = {".", name};
        if (name.len() == 0 || path.len() < part.len()) return 0;
        if (path.substr(path.len() - part.len(), path.len() - 1) == part) return 1;
        part = {".", name, "."};
        for (int start = 0; start + part.len() <= path.len(); start++)
            if (path.substr(start, start + part.len() - 1) == part) return 1;
        return 0;
    endfunction

    initial begin
        string path;
        string wanted;
        string kind_name;
        path = $sformatf("%m");
        if (!$value$plusargs("fault_instance=%s", wanted)) wanted = "";
        if (!$value$plusargs("fault_kind=%s", kind_name)) kind_name = "";
        void'($value$plusargs("fault_address=%d", fault_address));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_value=%d", fault_value));
        void'($value$plusargs("fault_target=%d", fault_target));
        if (named(path, wanted)) begin
            case (kind_name)
                "stuck_bit":      kind = STUCK_BIT;
                "no_rise":        kind = NO_RISE;
                "no_fall":        kind = NO_FALL;
                "address_alias":  kind = ADDRESS_ALIAS;
                "address_double": kind = ADDRESS_DOUBLE;
                "coupling_flip":  kind = COUPLING_FLIP;
                "coupling_set":   kind = COUPLING_SET;
                "mask_stuck":     kind = MASK_STUCK;
                default:          $error("fault model: unknown fault kind '%s' for %s", kind_name, path);
            endcase
            if (fault_address < 0 || fault_address >= WORDS || fault_target < 0 || fault_target >= WORDS ||
                fault_bit < 0 || fault_bit >= BITS || fault_value < 0 || fault_value > 1)
                $error("fault model: %s at address %0d bit %0d lies outside %s", kind_name, fault_address, fault_bit, path);
            if ((kind == COUPLING_FLIP || kind == COUPLING_SET) && fault_bit == BITS - 1)
                $error("fault model: bit %0d of %s has no upper neighbour", fault_bit, path);
            $display("FAULT MODEL: %s in %s, address %0d, bit %0d, value %0d, target %0d",
                     kind_name, path, fault_address, fault_bit, fault_value, fault_target);
        end
    end

    // CELLS
    // The words start at all ones, as in the self-test's reference model.
    reg [BITS-1:0] memory [0:WORDS-1];
    reg [BITS-1:0] read_data;

    initial begin
        for (int word = 0; word < WORDS; word++) memory[word] = '1;
        #0;
        if (kind == STUCK_BIT) memory[fault_address][fault_bit] = fault_value[0];
    end

    function automatic [BITS-1:0] stored(integer word, reg [BITS-1:0] old, reg [BITS-1:0] written);
        reg [BITS-1:0] result;
        result = written;
        if (word == fault_address) begin
            case (kind)
                STUCK_BIT: result[fault_bit] = fault_value[0];
                NO_RISE: if (!old[fault_bit]) result[fault_bit] = 1'b0;
                NO_FALL: if (old[fault_bit]) result[fault_bit] = 1'b1;
                COUPLING_FLIP: if (old[fault_bit] != written[fault_bit]) result[fault_bit + 1] = ~written[fault_bit + 1];
                COUPLING_SET: if (old[fault_bit] != written[fault_bit]) result[fault_bit + 1] = fault_value[0];
                default: ;
            endcase
        end
        return result;
    endfunction

    function automatic bit reaches_own(integer address);
        return !(kind == ADDRESS_ALIAS && address == fault_address);
    endfunction

    function automatic bit reaches_target(integer address);
        return (kind == ADDRESS_ALIAS || kind == ADDRESS_DOUBLE) && address == fault_address;
    endfunction

    task automatic write_word(integer address, reg [BITS-1:0] data, reg [BITS-1:0] mask);
        reg [BITS-1:0] old;
        if (kind == MASK_STUCK) mask[fault_bit] = fault_value[0];
        if (reaches_own(address)) begin
            old = memory[address];
            memory[address] = stored(address, old, (old & ~mask) | (data & mask));
        end
        if (reaches_target(address)) begin
            old = memory[fault_target];
            memory[fault_target] = stored(fault_target, old, (old & ~mask) | (data & mask));
        end
    endtask

    // Two word lines on one bit line read as the AND of their cells.
    function automatic [BITS-1:0] read_word(integer address);
        reg [BITS-1:0] result;
        result = '1;
        if (reaches_own(address)) result = result & memory[address];
        if (reaches_target(address)) result = result & memory[fault_target];
        return result;
    endfunction

    // PORT SELECT
    wire                    test_port = A_BIST_EN === 1'b1;
    wire                    clock     = test_port ? A_BIST_CLK : A_CLK;
    wire                    enable    = test_port ? A_BIST_MEN : A_MEN;
    wire                    write     = test_port ? A_BIST_WEN : A_WEN;
    wire                    read      = test_port ? A_BIST_REN : A_REN;
    wire [ADDRESS_BITS-1:0] address   = test_port ? A_BIST_ADDR : A_ADDR;
    wire [BITS-1:0]         data      = test_port ? A_BIST_DIN : A_DIN;
    wire [BITS-1:0]         mask      = test_port ? A_BIST_BM : A_BM;

    // ACCESS
    // A read with the write is a write-through, and the output holds the
    // last word read until the next read.
    always @(posedge clock) begin
        if (enable === 1'b1 && ^{write, read, address} === 1'bx)
            $error("fault model: %m enabled with an unknown write, read or address");
        if (enable === 1'b1 && write === 1'b1) begin
            if (^{data, mask} === 1'bx) $error("fault model: %m written with unknown data or mask");
            write_word(address, data, mask);
            if (read === 1'b1) read_data <= read_word(address);
        end else if (enable === 1'b1 && read === 1'b1) begin
            read_data <= read_word(address);
        end
    end

    assign A_DOUT = read_data;

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);

    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [8:0] A_ADDR;
    input [63:0] A_DIN;
    input A_DLY;
    output [63:0] A_DOUT;
    input [63:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [8:0] A_BIST_ADDR;
    input [63:0] A_BIST_DIN;
    input [63:0] A_BIST_BM;

    sram_fault_core #(.WORDS(512), .BITS(64), .ADDRESS_BITS(9)) u_core (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DOUT      (A_DOUT),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);

    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [7:0] A_ADDR;
    input [31:0] A_DIN;
    input A_DLY;
    output [31:0] A_DOUT;
    input [31:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [7:0] A_BIST_ADDR;
    input [31:0] A_BIST_DIN;
    input [31:0] A_BIST_BM;

    sram_fault_core #(.WORDS(256), .BITS(32), .ADDRESS_BITS(8)) u_core (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DOUT      (A_DOUT),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

endmodule
