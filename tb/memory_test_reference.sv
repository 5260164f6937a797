package memory_test_reference;

  // REGISTER MAP
  localparam logic [15:0] BIST_CONTROL_ADDRESS    = 16'h00C0;
  localparam logic [15:0] BIST_STATUS_ADDRESS     = 16'h00C4;
  localparam logic [15:0] BIST_FIRST_FAIL_ADDRESS = 16'h00C8;

  localparam logic [31:0] BIST_CONTROL_RESET    = 32'h0000_FFF0;
  localparam logic [31:0] BIST_CONTROL_WRITABLE = 32'h0FFF_FFF0;
  localparam logic [31:0] BIST_STATUS_RESET     = 32'hB100_0000;
  localparam logic [31:0] BIST_FIRST_FAIL_RESET = 32'h0000_0000;
  localparam logic [7:0] BIST_MARKER = 8'hB1;

  // MACROS
  localparam int MACROS = 12;
  localparam int BANKS = 8;
  localparam logic [11:0] ALL_MACROS = 12'hFFF;

  function automatic int macro_words(int macro);
    return (macro < BANKS) ? 512 : 256;
  endfunction

  function automatic logic [63:0] macro_bits(int macro);
    return (macro < BANKS) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
  endfunction

  // ALGORITHM
  localparam int ADDRESSES = 512;
  localparam int ELEMENTS = 14;
  localparam int RUN_TIME_SLACK = 64;
  localparam logic [63:0] EVEN_BITS = 64'h5555_5555_5555_5555;

  localparam int WRITE_BACKGROUND = 0;
  localparam int WRITE_INVERSE = 1;
  localparam int WRITE_INVERSE_EVEN = 2;      // ~B into the even bit positions
  localparam int WRITE_MIXED_INVERSE_ODD = 3; // ~M(a) into the odd bit positions
  localparam int READ_BACKGROUND = 4;
  localparam int READ_INVERSE = 5;
  localparam int READ_MIXED = 6;

  function automatic int operation_count(int element);
    case (element)
      0, 5, 6, 11: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int operation(int element, int index);
    case (element)
      0, 6: return WRITE_BACKGROUND;
      1, 3, 7, 9: return (index == 0) ? READ_BACKGROUND : WRITE_INVERSE;
      2, 4, 8, 10: return (index == 0) ? READ_INVERSE : WRITE_BACKGROUND;
      5, 11: return READ_BACKGROUND;
      12: return (index == 0) ? WRITE_INVERSE_EVEN : READ_MIXED;
      default: return (index == 0) ? WRITE_MIXED_INVERSE_ODD : READ_INVERSE;
    endcase
  endfunction

  function automatic bit descending(int element);
    return element == 3 || element == 4 || element == 9 || element == 10;
  endfunction

  function automatic logic [63:0] background(int element, int address);
    if (element < 6) return '0;
    return (address % 2 == 0) ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
  endfunction

  function automatic logic [63:0] mixed(int element, int address);
    logic [63:0] word;
    word = background(element, address);
    return (~word & EVEN_BITS) | (word & ~EVEN_BITS);
  endfunction

  function automatic bit is_read(int code);
    return code >= READ_BACKGROUND;
  endfunction

  // Accesses of the whole sequence, in which every macro takes part in lockstep
  function automatic int sequence_length();
    int accesses;
    accesses = 0;
    for (int element = 0; element < ELEMENTS; element++) accesses += operation_count(element) * ADDRESSES;
    return accesses;
  endfunction

  function automatic int macro_accesses(int macro);
    int accesses;
    accesses = 0;
    for (int element = 0; element < ELEMENTS; element++) accesses += operation_count(element) * macro_words(macro);
    return accesses;
  endfunction

  function automatic int first_read_access();
    int access;
    access = 0;
    for (int element = 0; element < ELEMENTS; element++) begin
      if (is_read(operation(element, 0))) return access;
      access += operation_count(element) * ADDRESSES;
    end
    return -1;
  endfunction

  // REGISTER WORDS
  function automatic logic [31:0] control_word(logic [11:0] select, logic [11:0] invert, bit start);
    return {4'b0, invert, select, 3'b0, start};
  endfunction

  function automatic logic [31:0] status_word(bit busy, bit done, bit refused, bit held, logic [11:0] fails);
    return {BIST_MARKER, 8'b0, fails, held, refused, done, busy};
  endfunction

  function automatic logic [31:0] fail_record(int macro, int element, int address);
    return {1'b1, 3'b0, 4'(macro), 4'b0, 4'(element), 7'b0, 9'(address)};
  endfunction

  function automatic string describe_record(logic [31:0] record);
    /* verilator no_inline_task */
    if (!record[31]) return $sformatf("%08h (no failure)", record);
    return $sformatf("%08h (macro %0d, element %0d, address %0d)", record, record[27:24], record[19:16], record[8:0]);
  endfunction

  // EXPECTED RESULT
  // The test is run on good memories, with INVERT turning each read of a
  // macro into a failure.
  typedef struct {
    int first_access [MACROS];   // index of the macro's first failing access, -1 for none
    logic [31:0] first_fail;
    int fail_access;
    int accesses;
    int reads;
  } result_t;

  // Kept out of line, as are the checks below: inlined at every call, they
  // made the bench's C++ take 20 minutes to compile.
  function automatic result_t run_test(logic [11:0] select, logic [11:0] invert);
    /* verilator no_inline_task */
    result_t result;
    logic [63:0] memory [MACROS][ADDRESSES];
    logic [63:0] word;
    logic [63:0] expected;
    int address;
    int code;

    for (int macro = 0; macro < MACROS; macro++) begin
      result.first_access[macro] = -1;
      for (int index = 0; index < ADDRESSES; index++) memory[macro][index] = 'x;
    end
    result.first_fail = '0;
    result.fail_access = -1;
    result.accesses = 0;
    result.reads = 0;

    for (int element = 0; element < ELEMENTS; element++) begin
      for (int step = 0; step < ADDRESSES; step++) begin
        address = descending(element) ? ADDRESSES - 1 - step : step;
        for (int index = 0; index < operation_count(element); index++) begin
          code = operation(element, index);
          word = background(element, address);
          for (int macro = 0; macro < MACROS; macro++) begin
            if (!select[macro] || address >= macro_words(macro)) continue;
            case (code)
              WRITE_BACKGROUND: memory[macro][address] = word & macro_bits(macro);
              WRITE_INVERSE: memory[macro][address] = ~word & macro_bits(macro);
              WRITE_INVERSE_EVEN:
                memory[macro][address] = ((~word & EVEN_BITS) | (memory[macro][address] & ~EVEN_BITS)) & macro_bits(macro);
              WRITE_MIXED_INVERSE_ODD:
                memory[macro][address] = ((~mixed(element, address) & ~EVEN_BITS) | (memory[macro][address] & EVEN_BITS))
                                         & macro_bits(macro);
              default: begin
                if (code == READ_BACKGROUND) expected = word;
                else if (code == READ_INVERSE) expected = ~word;
                else expected = mixed(element, address);
                if (invert[macro]) expected = ~expected;
                expected &= macro_bits(macro);
                result.reads++;
                if (memory[macro][address] !== expected) begin
                  if (result.first_access[macro] < 0) result.first_access[macro] = result.accesses;
                  if (!result.first_fail[31]) begin
                    result.first_fail = fail_record(macro, element, address);
                    result.fail_access = result.accesses;
                  end
                end
              end
            endcase
          end
          result.accesses++;
        end
      end
    end
    return result;
  endfunction

  // FAIL bits of the accesses before the given one
  function automatic logic [11:0] fails_before(result_t result, longint access);
    /* verilator no_inline_task */
    logic [11:0] fails;
    fails = '0;
    for (int macro = 0; macro < MACROS; macro++)
      if (result.first_access[macro] >= 0 && result.first_access[macro] < access) fails[macro] = 1'b1;
    return fails;
  endfunction

  function automatic logic [11:0] final_fails(result_t result);
    return fails_before(result, result.accesses);
  endfunction

  // CHECKS
  // What BIST_STATUS may hold at a read made offset cycles after the start
  // write, each read moved by up to tolerance cycles against the start. An
  // empty string means that the word is allowed. REFUSED is not judged when
  // refused is 2.
  function automatic string status_problems(logic [31:0] status, longint offset, int refused, result_t expected,
                                            int tolerance);
    /* verilator no_inline_task */
    string problems;
    logic [11:0] fails_early;
    logic [11:0] fails_late;
    problems = "";
    if (status[31:24] !== BIST_MARKER || status[23:16] !== 8'h00) problems = {problems, " wrong marker or bits 23:16 set;"};
    if (status[3] !== 1'b1) problems = {problems, " HELD is low;"};
    if (status[0] === status[1]) problems = {problems, $sformatf(" BUSY and DONE are both %b;", status[0])};
    if (offset <= sequence_length() - tolerance && status[0] !== 1'b1)
      problems = {problems, $sformatf(" not BUSY although %0d accesses cannot have been made;", sequence_length())};
    if (offset >= sequence_length() + RUN_TIME_SLACK + tolerance && status[1] !== 1'b1)
      problems = {problems, $sformatf(" not DONE after %0d cycles;", sequence_length() + RUN_TIME_SLACK)};
    if (refused < 2 && status[2] !== refused[0]) problems = {problems, $sformatf(" REFUSED is %b, expected %0d;", status[2], refused)};
    if (status[1] === 1'b1) begin
      fails_early = final_fails(expected);
      fails_late = fails_early;
    end else begin
      fails_early = fails_before(expected, offset - RUN_TIME_SLACK - tolerance);
      fails_late = fails_before(expected, offset + tolerance);
    end
    if ((status[15:4] & fails_early) !== fails_early || (status[15:4] & ~fails_late) !== 12'h000)
      problems = {problems, $sformatf(" FAIL is 0x%03h, the reference gives 0x%03h to 0x%03h;", status[15:4], fails_early, fails_late)};
    return problems;
  endfunction

  // The same for BIST_FIRST_FAIL; done says that the test had ended before the read.
  function automatic string record_problems(logic [31:0] record, longint offset, bit done, result_t expected, int tolerance);
    /* verilator no_inline_task */
    bit recorded;
    bit pending;
    bit good;
    recorded = expected.fail_access >= 0 && (done || offset - RUN_TIME_SLACK - tolerance > expected.fail_access);
    pending = expected.fail_access >= 0 && !recorded && offset + tolerance > expected.fail_access;
    if (recorded) good = record === expected.first_fail;
    else if (pending) good = record === '0 || record === expected.first_fail;
    else good = record === '0;
    if (good) return "";
    return $sformatf("BIST_FIRST_FAIL is %s, the reference gives %s", describe_record(record),
                     describe_record(recorded ? expected.first_fail : '0));
  endfunction

endpackage
