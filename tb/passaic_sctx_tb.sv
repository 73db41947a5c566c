// ==========================================================================
// passaic_sctx_tb.sv
// Self-checking top-level testbench of passaic_sctx
// ==========================================================================

`timescale 1ns / 1ps

module passaic_sctx_tb;

  // ------------------------------------------------------------------------
  // Bench settings
  // ------------------------------------------------------------------------
  localparam real         SYM_PERIOD_NS    = 24.414;
  localparam int          PRINT_LIMIT      = 25;
  localparam int          CHIP_PRINT_LIMIT = 12;
  localparam int          AXI_WAIT_CYCLES  = 64;
  localparam int          RESET_CYCLES     = 16;
  localparam int          CHIPS_PER_SPI    = 128;
  localparam int          CYCLES_PER_CHIP  = 8;
  localparam int          FIRST_CHIP_EDGE  = 2;
  localparam int          TREADY_LOW_EDGES = 3;
  localparam int          TREADY_HIGH_EDGE = 5;
  localparam int          AXI_TAKE_EDGES   = 5;
  localparam logic [31:0] ID_VALUE         = 32'h5343_5458;

  // ------------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------------
  logic        core_free = 0;
  logic        sym_free = 0;
  logic        core_gate = 1;
  logic        sym_gate = 1;
  wire         core_clk = core_free & core_gate;
  wire         sym_clk  = sym_free & sym_gate;
  logic        core_rst_n = 1;
  logic        axi_rst_n = 1;
  logic        sym_rst_n = 1;

  logic [31:0] mac_tdata = 0;
  logic        mac_tuser = 0;
  logic        mac_tlast = 0;
  logic        mac_tvalid = 0;
  wire         mac_tready;

  logic [11:0] s_axi_awaddr = 0;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [11:0] s_axi_araddr = 0;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 0;
  wire         axi_clk_out;

  logic        frame_strobe = 0;
  logic [15:0] frame_minislot = 0;
  wire  [11:0] chip0_i;
  wire  [11:0] chip0_q;
  wire         chip0_valid;
  wire  [11:0] chip1_i;
  wire  [11:0] chip1_q;
  wire         chip1_valid;

  logic        scan_clk = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  passaic_sctx dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .sym_clk        (sym_clk),
    .sym_rst_n      (sym_rst_n),
    .mac_tdata      (mac_tdata),
    .mac_tuser      (mac_tuser),
    .mac_tlast      (mac_tlast),
    .mac_tvalid     (mac_tvalid),
    .mac_tready     (mac_tready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .axi_clk_out    (axi_clk_out),
    .frame_strobe   (frame_strobe),
    .frame_minislot (frame_minislot),
    .chip0_i        (chip0_i),
    .chip0_q        (chip0_q),
    .chip0_valid    (chip0_valid),
    .chip1_i        (chip1_i),
    .chip1_q        (chip1_q),
    .chip1_valid    (chip1_valid),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Case records
  // ------------------------------------------------------------------------
  typedef string words_t[$];

  typedef enum int {
    EVENT_SEGMENT, EVENT_AXI_WRITE, EVENT_AXI_READ, EVENT_RESET, EVENT_STOP,
    EVENT_STROBE_SHIFT, EVENT_MINISLOT_SKIP
  } event_kind_t;

  typedef enum int { DOMAIN_CORE, DOMAIN_AXI, DOMAIN_SYM } domain_t;

  typedef struct {
    longint      order;
    int          frame;
    int          position;
    int          line;
    event_kind_t kind;
    int          first_word;
    int          word_count;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] data_other;
    bit          data_any;
    bit          data_two;
    bit          paired;
    bit          ahead;
    logic [1:0]  response;
    logic [1:0]  response_other;
    bit          response_two;
    logic [3:0]  strobe;
    domain_t     domain;
    int          amount;
    int          shift;
  } case_event_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] data_other;
    bit          data_any;
    bit          data_two;
    bit          paired;
    bit          ahead;
    logic [1:0]  response;
    logic [1:0]  response_other;
    bit          response_two;
    string       origin;
  } access_t;

  typedef struct {
    int first_word;
    int word_count;
    int line;
  } segment_t;

  typedef struct {
    bit must;
    int count;
    int first;
  } expect_t;

  string        case_name;
  string        case_dir = "tests/cases";
  string        case_title;
  int           frame_k = 0;
  int           codes_log2 = 0;
  int           minislots = 0;
  logic [15:0]  minislot0 = 0;
  int           frames = 0;
  bit           have_timebase = 0;
  int           parse_errors = 0;
  int           second_needed = 0;

  case_event_t  events[$];
  case_event_t  mac_events[$];
  case_event_t  axi_events[$];
  case_event_t  other_events[$];
  logic [31:0]  mac_words[$];
  access_t      setup_accesses[$];
  expect_t      expects[int];
  int           expect_i[$];
  int           expect_q[$];

  // ------------------------------------------------------------------------
  // Error log
  // ------------------------------------------------------------------------
  int           errors = 0;
  int           chip_errors = 0;
  int           printed = 0;
  int           chips_printed = 0;
  int           mismatch_count[int];

  function automatic void fail_note(string text);
    errors++;
    if (printed < PRINT_LIMIT)
      $display("ERROR %0.1f ns: %s", $realtime, text);
    else if (printed == PRINT_LIMIT)
      $display("ERROR further messages suppressed");
    printed++;
  endfunction

  // Chip mismatches have their own print limit, so that other errors still show
  function automatic void chip_note(int key, string text);
    chip_errors++;
    mismatch_count[key] = mismatch_count.exists(key) ? mismatch_count[key] + 1 : 1;
    if (chips_printed < CHIP_PRINT_LIMIT)
      $display("MISMATCH %0.1f ns: %s", $realtime, text);
    else if (chips_printed == CHIP_PRINT_LIMIT)
      $display("MISMATCH further messages suppressed");
    chips_printed++;
  endfunction

  // ------------------------------------------------------------------------
  // Case file reader
  // ------------------------------------------------------------------------
  function automatic words_t split_words(string line);
    words_t words;
    string  word;
    byte    letter;

    word = "";
    for (int i = 0; i < line.len(); i++) begin
      letter = line.getc(i);
      if (letter == " " || letter == "\t" || letter == "\n" || letter == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(letter)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
    return words;
  endfunction

  function automatic bit parse_hex(string text, output logic [31:0] value);
    byte letter;

    value = 0;
    if (text.len() == 0 || text.len() > 8)
      return 0;
    for (int i = 0; i < text.len(); i++) begin
      letter = text.getc(i);
      value = value << 4;
      if (letter >= "0" && letter <= "9")
        value = value | 32'(letter - "0");
      else if (letter >= "a" && letter <= "f")
        value = value | 32'(letter - "a" + 10);
      else if (letter >= "A" && letter <= "F")
        value = value | 32'(letter - "A" + 10);
      else
        return 0;
    end
    return 1;
  endfunction

  function automatic bit parse_signed_hex(string text, output int value);
    logic [31:0] magnitude;
    bit          negative;

    value = 0;
    negative = text.len() > 1 && text.getc(0) == "-";
    if (!parse_hex(negative ? text.substr(1, text.len() - 1) : text, magnitude) || magnitude > 32'h7FFF_FFFF)
      return 0;
    value = negative ? -int'(magnitude) : int'(magnitude);
    return 1;
  endfunction

  function automatic bit parse_decimal(string text, output int value);
    byte    letter;
    int     start;
    longint magnitude;

    value = 0;
    magnitude = 0;
    start = (text.len() > 0 && (text.getc(0) == "-" || text.getc(0) == "+")) ? 1 : 0;
    if (text.len() <= start || text.len() > start + 10)
      return 0;
    for (int i = start; i < text.len(); i++) begin
      letter = text.getc(i);
      if (letter < "0" || letter > "9")
        return 0;
      magnitude = magnitude * 10 + longint'(letter - "0");
    end
    if (magnitude > 64'sd2147483647)
      return 0;
    value = (text.getc(0) == "-") ? -int'(magnitude) : int'(magnitude);
    return 1;
  endfunction

  // A value, or two allowed outcomes separated by '/'
  function automatic bit parse_choice(string text, output logic [31:0] value, output logic [31:0] other,
                                      output bit two);
    int slash;

    slash = -1;
    value = 0;
    other = 0;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) == "/") begin
        if (slash >= 0)
          return 0;
        slash = i;
      end
    two = slash >= 0;
    if (!two)
      return parse_hex(text, value);
    return slash > 0 && parse_hex(text.substr(0, slash - 1), value)
           && parse_hex(text.substr(slash + 1, text.len() - 1), other);
  endfunction

  function automatic void parse_error(int line, string text);
    parse_errors++;
    if (parse_errors <= PRINT_LIMIT)
      $display("ERROR case %s line %0d: %s", case_name, line, text);
  endfunction

  function automatic bit domain_of(string word, output domain_t domain);
    domain = DOMAIN_CORE;
    if (word == "core")
      domain = DOMAIN_CORE;
    else if (word == "axi")
      domain = DOMAIN_AXI;
    else if (word == "sym")
      domain = DOMAIN_SYM;
    else
      return 0;
    return 1;
  endfunction

  function automatic void parse_at(words_t words, int line);
    case_event_t entry;
    logic [31:0] number;
    logic [31:0] other;
    bit          good;

    entry = '{kind: EVENT_SEGMENT, domain: DOMAIN_CORE, default: 0};
    entry.line = line;
    if (words.size() < 4) begin
      parse_error(line, "short at record");
      return;
    end
    good = parse_decimal(words[1], entry.frame) && parse_decimal(words[2], entry.position);
    if (!good || entry.frame < 0 || entry.position < 0) begin
      parse_error(line, "bad frame or position");
      return;
    end

    case (words[3])
      "seg": begin
        entry.kind = EVENT_SEGMENT;
        if (words.size() < 5 || !parse_signed_hex(words[4], entry.word_count) || entry.word_count < 1) begin
          parse_error(line, "bad segment word count");
          return;
        end
        if (words.size() != 5 + entry.word_count) begin
          parse_error(line, $sformatf("segment holds %0d words, %0d given", entry.word_count, words.size() - 5));
          return;
        end
        entry.first_word = mac_words.size();
        for (int i = 0; i < entry.word_count; i++) begin
          if (!parse_hex(words[5 + i], number)) begin
            parse_error(line, $sformatf("bad segment word '%s'", words[5 + i]));
            return;
          end
          mac_words.push_back(number);
        end
      end

      "axiw", "axir": begin
        entry.kind = (words[3] == "axiw") ? EVENT_AXI_WRITE : EVENT_AXI_READ;
        entry.strobe = 4'hF;

        // A late write differs only in the chips expected around it
        if (entry.kind == EVENT_AXI_WRITE && words.size() > 7 && words[words.size() - 1] == "late")
          void'(words.pop_back());
        if (!(words.size() == 7 || (words.size() == 8 && (entry.kind == EVENT_AXI_WRITE || words[7] == "with"
                                                           || words[7] == "ahead")))) begin
          parse_error(line, "AXI record needs address, data and response");
          return;
        end
        entry.paired = words.size() == 8 && entry.kind == EVENT_AXI_READ && words[7] == "with";
        entry.ahead = words.size() == 8 && entry.kind == EVENT_AXI_READ && words[7] == "ahead";
        if (words.size() == 8 && entry.kind == EVENT_AXI_WRITE) begin
          if (!parse_hex(words[7], number) || number > 32'hF) begin
            parse_error(line, "bad AXI write strobe");
            return;
          end
          entry.strobe = number[3:0];
        end
        if (!parse_hex(words[4], number) || number > 32'hFFF) begin
          parse_error(line, "bad AXI address");
          return;
        end
        entry.address = number[11:0];
        if (entry.kind == EVENT_AXI_READ && (words[5] == "x" || words[5] == "X")) begin
          entry.data_any = 1;
        end else if (entry.kind == EVENT_AXI_WRITE ? !parse_hex(words[5], entry.data)
                     : !parse_choice(words[5], entry.data, entry.data_other, entry.data_two)) begin
          parse_error(line, "bad AXI data");
          return;
        end
        if (!parse_choice(words[6], number, other, entry.response_two) || number > 3 || number == 1
            || other > 3 || other == 1) begin
          parse_error(line, "bad AXI response");
          return;
        end
        entry.response = number[1:0];
        entry.response_other = other[1:0];
      end

      // An optional last word delays the event by 0 to 7 sym_clk cycles within its chip slot
      "reset", "stop": begin
        entry.kind = (words[3] == "reset") ? EVENT_RESET : EVENT_STOP;
        if (!(words.size() == 6 || words.size() == 7) || !domain_of(words[4], entry.domain)
            || !parse_decimal(words[5], entry.amount) || entry.amount < 1
            || (entry.kind == EVENT_STOP && entry.domain == DOMAIN_AXI)) begin
          parse_error(line, $sformatf("bad %s record", words[3]));
          return;
        end
        if (words.size() == 7 && (!parse_decimal(words[6], entry.shift) || entry.shift < 0
                                  || entry.shift >= CYCLES_PER_CHIP)) begin
          parse_error(line, $sformatf("bad %s cycle shift", words[3]));
          return;
        end
      end

      "strobe_shift": begin
        entry.kind = EVENT_STROBE_SHIFT;
        if (words.size() != 5 || !parse_signed_hex(words[4], entry.amount)) begin
          parse_error(line, "bad strobe_shift record");
          return;
        end
      end

      "minislot_skip": begin
        entry.kind = EVENT_MINISLOT_SKIP;
        if (words.size() != 4) begin
          parse_error(line, "bad minislot_skip record");
          return;
        end
      end

      default: begin
        parse_error(line, $sformatf("unknown event '%s'", words[3]));
        return;
      end
    endcase

    events.push_back(entry);
  endfunction

  function automatic void parse_expect(words_t words, int line);
    expect_t entry;
    int      frame;
    int      channel;
    int      value;

    if (words.size() < 5 || !parse_decimal(words[1], frame) || !parse_decimal(words[2], channel)
        || !parse_decimal(words[4], entry.count) || frame < 0 || channel < 0 || channel > 1 || entry.count < 0
        || !(words[3] == "must" || words[3] == "may")) begin
      parse_error(line, "bad expect record");
      return;
    end
    if (words.size() != 5 + 2 * entry.count) begin
      parse_error(line, $sformatf("expect line holds %0d values, %0d given", 2 * entry.count, words.size() - 5));
      return;
    end
    if (expects.exists(frame * 2 + channel)) begin
      parse_error(line, "second expect line for one frame and channel");
      return;
    end
    entry.must = (words[3] == "must");
    entry.first = expect_i.size();
    for (int n = 0; n < 2 * entry.count; n++) begin
      if (!parse_decimal(words[5 + n], value) || value < -2048 || value > 2047) begin
        parse_error(line, $sformatf("bad chip value '%s'", words[5 + n]));
        return;
      end
      if (n % 2 == 0)
        expect_i.push_back(value);
      else
        expect_q.push_back(value);
    end
    expects[frame * 2 + channel] = entry;
  endfunction

  task automatic load_case(string name);
    string       path;
    string       line;
    words_t      words;
    int          file;
    int          line_number;
    logic [31:0] number;
    access_t     access;
    bit          good;

    path = {case_dir, "/", name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      parse_error(0, $sformatf("cannot open %s", path));
      return;
    end

    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      words = split_words(line);
      if (words.size() == 0 || words[0].getc(0) == "#")
        continue;

      case (words[0])
        "case": begin
          if (words.size() != 2)
            parse_error(line_number, "bad case record");
          else
            case_title = words[1];
        end

        "timebase": begin
          good = words.size() == 5 && parse_decimal(words[1], frame_k) && parse_decimal(words[2], codes_log2)
                 && parse_hex(words[3], number) && parse_decimal(words[4], frames);
          if (!good || frame_k < 1 || frame_k > 32 || codes_log2 < 1 || codes_log2 > 5 || number > 32'hFFFF
              || frames < 1 || have_timebase) begin
            parse_error(line_number, "bad timebase record");
          end else begin
            have_timebase = 1;
            minislot0 = number[15:0];
            minislots = CHIPS_PER_SPI >> codes_log2;
          end
        end

        "setup": begin
          access = '{default: 0};
          access.write = 1;
          access.strobe = 4'hF;
          access.origin = $sformatf("setup line %0d", line_number);
          good = words.size() == 3 && parse_hex(words[1], number) && number <= 32'hFFF;
          access.address = number[11:0];
          if (!good || !parse_hex(words[2], access.data))
            parse_error(line_number, "bad setup record");
          else
            setup_accesses.push_back(access);
        end

        "second": begin
          if (words.size() != 2 || !parse_decimal(words[1], second_needed) || second_needed < 1)
            parse_error(line_number, "bad second record");
        end

        "at":     parse_at(words, line_number);
        "expect": parse_expect(words, line_number);
        default:  parse_error(line_number, $sformatf("unknown record '%s'", words[0]));
      endcase
    end
    $fclose(file);

    if (case_title == "")
      parse_error(line_number, "no case record");
    if (!have_timebase) begin
      parse_error(line_number, "no timebase record");
      return;
    end

    // Frame range and expect coverage
    foreach (events[i]) begin
      if (events[i].frame >= frames)
        parse_error(events[i].line, $sformatf("event in frame %0d of %0d", events[i].frame, frames));
      events[i].order = (longint'(events[i].frame) << 40) | (longint'(events[i].position * CYCLES_PER_CHIP + events[i].shift) << 20)
                        | longint'(i);
    end
    for (int frame = 0; frame < frames; frame++)
      for (int channel = 0; channel < 2; channel++)
        if (!expects.exists(frame * 2 + channel))
          parse_error(line_number, $sformatf("no expect line for frame %0d channel %0d", frame, channel));
    foreach (expects[key])
      if (key / 2 >= frames)
        parse_error(line_number, $sformatf("expect line for frame %0d of %0d", key / 2, frames));

    // A paired read is presented on the same edge as the write just before it, or as the address of the write after it
    foreach (events[i]) begin
      if (events[i].paired && (i == 0 || events[i - 1].kind != EVENT_AXI_WRITE || events[i - 1].frame != events[i].frame
                               || events[i - 1].position != events[i].position))
        parse_error(events[i].line, "read paired with no write in the same slot");
      if (events[i].ahead && (i + 1 == events.size() || events[i + 1].kind != EVENT_AXI_WRITE
                              || events[i + 1].frame != events[i].frame || events[i + 1].position != events[i].position))
        parse_error(events[i].line, "read ahead of no write in the same slot");
    end

    // Segments and AXI accesses keep their file order, other events go by time
    foreach (events[i])
      case (events[i].kind)
        EVENT_SEGMENT:                   mac_events.push_back(events[i]);
        EVENT_AXI_WRITE, EVENT_AXI_READ: axi_events.push_back(events[i]);
        default:                         other_events.push_back(events[i]);
      endcase
    other_events.sort with (item.order);
  endtask

  // ------------------------------------------------------------------------
  // Shared state
  // ------------------------------------------------------------------------
  real         core_period = 13.333;
  bit          case_loaded = 0;
  bit          first_reset_done = 0;
  bit          setup_done = 0;
  bit          run_done = 0;
  bit          core_checks_on = 0;
  bit          sym_checks_on = 0;
  real         run_length_ns = 0;

  // Requests from the timebase to the clock and reset drivers
  int          core_reset_request = 0;
  int          axi_reset_request = 0;
  real         core_stop_request = 0;
  int          core_reset_left = 0;
  int          axi_reset_left = 0;
  real         core_stop_until = 0;
  bit          core_stopped = 0;
  real         sym_stop_until = 0;
  bit          sym_stopped = 0;
  int          sym_reset_left = 0;

  // Event counts
  int          resets_done = 0;
  int          stops_done = 0;
  int          core_stops_done = 0;
  int          sym_stops_done = 0;
  int          segments_sent = 0;
  int          words_sent = 0;
  int          accesses_done = 0;
  int          two_outcomes = 0;
  int          second_outcomes = 0;
  int          outcome_taken[int];

  // AXI master
  access_t     axi_queue[$];
  access_t     axi_current;
  bit          axi_busy = 0;
  bit          axi_abort = 0;
  bit          aw_done = 0;
  bit          w_done = 0;
  bit          ar_done = 0;
  int          axi_wait = 0;
  int          ready_delay = 0;
  int          accesses_started = 0;
  access_t     axi_partner;
  bit          partner_busy = 0;
  bit          partner_aw_done = 0;
  bit          partner_w_done = 0;
  bit          partner_ar_done = 0;
  bit          partner_taken = 0;
  int          write_hold = 0;
  access_t     write_side;
  access_t     read_side;
  bit          has_write = 0;
  bit          has_read = 0;
  int          axi_release_edges = -1;
  int          core_release_edges = -1;
  bit          waiting_b = 0;
  bit          waiting_r = 0;
  bit          held_b = 0;
  bit          held_r = 0;
  logic [1:0]  held_bresp = 0;
  logic [1:0]  held_rresp = 0;
  logic [31:0] held_rdata = 0;
  bit          sampled_awready = 0;
  bit          sampled_wready = 0;
  bit          sampled_bvalid = 0;
  logic [1:0]  sampled_bresp = 0;
  bit          sampled_arready = 0;
  bit          sampled_rvalid = 0;
  logic [1:0]  sampled_rresp = 0;
  logic [31:0] sampled_rdata = 0;

  // MAC driver
  segment_t    mac_queue[$];
  segment_t    mac_segment;
  bit          mac_busy = 0;
  int          mac_index = 0;
  bit          sampled_tready = 0;
  bit          core_edge_seen = 0;

  // Timebase and checkers
  longint      sym_edge = 0;
  longint      dut_edge = 0;
  longint      grid_start = -1;
  longint      span = 0;
  longint      next_strobe = -1;
  longint      frame_start = 0;
  int          frame_now = -1;
  bit          pending_skip = 0;
  longint      strobe_dut_edge[int];
  int          chips_seen[int];
  int          first_delay_min = 0;
  int          first_delay_max = 0;
  int          first_delay_count = 0;
  bit          first_seen[int];
  int          chips_checked = 0;
  int          chips_wrong = 0;
  int          chips_missing = 0;
  int          chips_misplaced = 0;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  initial begin : core_clock
    real    half;
    longint step;

    wait (case_loaded);
    half = core_period / 2.0;
    step = 0;
    forever begin
      step++;
      #(real'(step) * half - $realtime);
      core_free = ~core_free;
    end
  end

  initial begin : sym_clock
    real    half;
    longint step;

    wait (case_loaded);
    half = SYM_PERIOD_NS / 2.0;
    step = 0;
    #(half / 3.0);
    forever begin
      step++;
      #(real'(step) * half + half / 3.0 - $realtime);
      sym_free = ~sym_free;
    end
  end

  // ------------------------------------------------------------------------
  // Core side: clock stop, core and AXI resets, MAC stream
  // ------------------------------------------------------------------------
  function automatic void push_reset_reads(string source, bit ctrl_cleared);
    access_t access;

    // CTRL first, so that a core register is the first access after the release
    access = '{default: 0};
    access.address = 12'h000;
    access.data = ID_VALUE;
    access.origin = $sformatf("ID read after %s reset", source);
    axi_queue.push_front(access);
    access.address = 12'h004;
    access.data = 0;
    access.data_any = !ctrl_cleared;
    access.origin = $sformatf("CTRL read after %s reset", source);
    axi_queue.push_front(access);
  endfunction

  initial begin : core_driver
    wait (case_loaded);

    // Two reset pulses. The first acts on a random start. The second gives every synchronized
    // reset a falling edge when the simulator starts the synchronizers at zero, so that flops on
    // gated branches, which see no clock during the reset, are reset too.
    #1;
    core_rst_n = 0;
    axi_rst_n = 0;
    repeat (RESET_CYCLES)
      @(negedge core_free);
    core_rst_n = 1;
    axi_rst_n = 1;
    repeat (RESET_CYCLES)
      @(negedge core_free);
    core_rst_n = 0;
    axi_rst_n = 0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge core_free);
      if (cycle == 4)
        core_checks_on = 1;
    end
    core_rst_n = 1;
    axi_rst_n = 1;
    core_release_edges = 1;
    first_reset_done = 1;

    forever begin
      @(negedge core_free);

      // Word taken at the last rising edge
      if (core_edge_seen && mac_tvalid && sampled_tready) begin
        words_sent++;
        mac_index++;
        if (mac_index == mac_segment.first_word + mac_segment.word_count) begin
          mac_busy = 0;
          segments_sent++;
        end
      end

      // Clock stop
      if (core_stop_request > 0) begin
        core_stop_until = $realtime + core_stop_request;
        core_stop_request = 0;
        core_stopped = 1;
        core_gate = 0;
        stops_done++;
        core_stops_done++;
      end else if (core_stopped && $realtime >= core_stop_until) begin
        core_stopped = 0;
        core_gate = 1;
      end
      core_edge_seen = core_gate;

      // Core reset
      if (core_reset_request > 0) begin
        core_reset_left = core_reset_request;
        core_reset_request = 0;
        core_rst_n = 0;
      end else if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
          core_rst_n = 1;
          core_release_edges = 0;
          resets_done++;
          push_reset_reads("core", 1);
        end
      end

      // AXI reset, counted in axi_clk periods of two core cycles
      if (axi_reset_request > 0) begin
        axi_reset_left = 2 * axi_reset_request;
        axi_reset_request = 0;
        axi_rst_n = 0;
        axi_abort = 1;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        s_axi_bready = 0;
        s_axi_rready = 0;
      end else if (axi_reset_left > 0) begin
        axi_reset_left--;
        if (axi_reset_left == 0) begin
          axi_rst_n = 1;
          axi_release_edges = 0;
          resets_done++;
          push_reset_reads("AXI", 0);
        end
      end

      // Next MAC word
      if (!mac_busy && mac_queue.size() > 0) begin
        mac_segment = mac_queue.pop_front();
        mac_index = mac_segment.first_word;
        mac_busy = 1;
      end
      mac_tvalid = mac_busy;
      mac_tdata  = mac_busy ? mac_words[mac_index] : 32'h0;
      mac_tuser  = mac_busy && mac_index == mac_segment.first_word;
      mac_tlast  = mac_busy && mac_index == mac_segment.first_word + mac_segment.word_count - 1;

      #1;
      sampled_tready = mac_tready;

      // Ready after a core reset, counted in edges that this sample is for
      if (core_release_edges >= 0 && core_gate) begin
        core_release_edges++;
        if (core_release_edges <= TREADY_LOW_EDGES && mac_tready !== 1'b0)
          fail_note($sformatf("mac_tready is high for edge %0d after core_rst_n rises", core_release_edges));
        if (core_release_edges == TREADY_HIGH_EDGE) begin
          if (mac_tready !== 1'b1)
            fail_note($sformatf("mac_tready is still low for edge %0d after core_rst_n rises", core_release_edges));
          core_release_edges = -1;
        end
      end

      // Outputs held by a reset
      if (core_checks_on && !core_rst_n && mac_tready !== 1'b0)
        fail_note("mac_tready is not low during a core reset");
      if (core_checks_on && !axi_rst_n && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail_note("AXI handshake outputs are not low during an AXI reset");
    end
  end

  // ------------------------------------------------------------------------
  // AXI4-Lite master on axi_clk_out
  // ------------------------------------------------------------------------
  function automatic string outcome_text(logic [1:0] response, logic [31:0] data, bit write);
    return write ? $sformatf("%0d", response) : $sformatf("%0d with 0x%08h", response, data);
  endfunction

  // A read with two data words and one response must give the outcome that the last write to its address
  // took, where that write had two, because a refused write changes nothing.
  function automatic void finish_access(logic [1:0] response, logic [31:0] data);
    logic [1:0]  second_response;
    logic [31:0] second_data;
    bit          first_fits;
    bit          second_fits;
    int          key;

    key = int'(axi_current.address);
    if (!axi_current.response_two && !axi_current.data_two) begin
      if (response !== axi_current.response)
        fail_note($sformatf("%s: %0s 0x%03h response %0d, expected %0d", axi_current.origin,
                            axi_current.write ? "write" : "read", axi_current.address, response, axi_current.response));
      else if (!axi_current.write && !axi_current.data_any && data !== axi_current.data)
        fail_note($sformatf("%s: read 0x%03h data 0x%08h, expected 0x%08h", axi_current.origin,
                            axi_current.address, data, axi_current.data));
      if (axi_current.write && axi_current.response == 2'd0)
        outcome_taken.delete(key);
    end else begin
      second_response = axi_current.response_two ? axi_current.response_other : axi_current.response;
      second_data = axi_current.data_two ? axi_current.data_other : axi_current.data;
      first_fits = response === axi_current.response
                   && (axi_current.write || axi_current.data_any || data === axi_current.data);
      second_fits = response === second_response
                    && (axi_current.write || axi_current.data_any || data === second_data);
      if (!axi_current.write && !axi_current.response_two && outcome_taken.exists(key)) begin
        first_fits = first_fits && outcome_taken[key] == 0;
        second_fits = second_fits && outcome_taken[key] == 1;
      end
      two_outcomes++;
      if (!first_fits && !second_fits)
        fail_note($sformatf("%s: %0s 0x%03h gave %s, expected %s or %s", axi_current.origin,
                            axi_current.write ? "write" : "read", axi_current.address,
                            outcome_text(response, data, axi_current.write),
                            outcome_text(axi_current.response, axi_current.data, axi_current.write),
                            outcome_text(second_response, second_data, axi_current.write)));
      else if (!first_fits)
        second_outcomes++;
      if (axi_current.write)
        outcome_taken[key] = first_fits ? 0 : 1;
    end
    accesses_done++;
    axi_busy = 0;
  endfunction

  initial begin : axi_master
    wait (first_reset_done);

    forever begin
      @(negedge axi_clk_out);
      #0.5;

      // Access cut by an AXI reset
      if (axi_abort) begin
        axi_abort = 0;
        if (axi_busy)
          fail_note($sformatf("%s: abandoned by an AXI reset", axi_current.origin));
        if (partner_busy)
          fail_note($sformatf("%s: abandoned by an AXI reset", axi_partner.origin));
        axi_busy = 0;
        partner_busy = 0;
        held_b = 0;
        held_r = 0;
        {sampled_awready, sampled_wready, sampled_bvalid, sampled_arready, sampled_rvalid} = 0;
      end

      // First address taken after an AXI reset
      if (axi_release_edges >= 0) begin
        axi_release_edges++;
        if ((s_axi_awvalid && sampled_awready) || (s_axi_arvalid && sampled_arready)) begin
          axi_release_edges = -1;
        end else if (axi_release_edges >= AXI_TAKE_EDGES) begin
          fail_note($sformatf("no access taken within %0d axi_clk edges after axi_rst_n rises", AXI_TAKE_EDGES));
          axi_release_edges = -1;
        end
      end

      // The partner of a paired access waits until the access in progress has been answered and its response taken
      partner_taken = 0;
      if (partner_busy && !axi_partner.write && s_axi_arvalid && sampled_arready) begin
        partner_ar_done = 1;
        partner_taken = 1;
      end
      if (partner_busy && axi_partner.write && s_axi_awvalid && sampled_awready) begin
        partner_aw_done = 1;
        partner_taken = 1;
      end
      if (partner_busy && axi_partner.write && s_axi_wvalid && sampled_wready) begin
        partner_w_done = 1;
        partner_taken = 1;
      end
      if (partner_taken && axi_busy)
        fail_note($sformatf("%s: %0s taken before the %0s presented with it completed", axi_partner.origin,
                            axi_partner.write ? "write" : "read", axi_partner.write ? "read" : "write"));

      // Responses at the last rising edge, held until taken and never ahead of the address
      waiting_b = axi_busy && axi_current.write && aw_done && w_done;
      waiting_r = axi_busy && !axi_current.write && ar_done;
      if (held_b && (!sampled_bvalid || sampled_bresp !== held_bresp))
        fail_note("bvalid or bresp changed before bready");
      if (held_r && (!sampled_rvalid || sampled_rresp !== held_rresp || sampled_rdata !== held_rdata))
        fail_note("rvalid, rresp or rdata changed before rready");
      held_b = 0;
      held_r = 0;
      if (sampled_bvalid && !waiting_b) begin
        fail_note("bvalid without an outstanding write");
      end else if (sampled_bvalid && s_axi_bready) begin
        finish_access(sampled_bresp, 0);
      end else if (sampled_bvalid) begin
        held_b = 1;
        held_bresp = sampled_bresp;
      end
      if (sampled_rvalid && !waiting_r) begin
        fail_note("rvalid without an outstanding read");
      end else if (sampled_rvalid && s_axi_rready) begin
        finish_access(sampled_rresp, sampled_rdata);
      end else if (sampled_rvalid) begin
        held_r = 1;
        held_rresp = sampled_rresp;
        held_rdata = sampled_rdata;
      end

      if (!axi_busy && partner_busy) begin
        axi_current = axi_partner;
        axi_busy = 1;
        axi_wait = 0;
        aw_done = !axi_partner.write || partner_aw_done;
        w_done = !axi_partner.write || partner_w_done;
        ar_done = axi_partner.write || partner_ar_done;
        partner_busy = 0;
        ready_delay = 0;
      end

      // Address and data handshakes at the last rising edge
      if (s_axi_awvalid && sampled_awready && !(partner_busy && axi_partner.write))
        aw_done = 1;
      if (s_axi_wvalid && sampled_wready && !(partner_busy && axi_partner.write))
        w_done = 1;
      if (s_axi_arvalid && sampled_arready && !(partner_busy && !axi_partner.write))
        ar_done = 1;

      if (axi_busy) begin
        axi_wait++;
        if (axi_wait > AXI_WAIT_CYCLES) begin
          fail_note($sformatf("%s: no completion within %0d axi_clk cycles", axi_current.origin, AXI_WAIT_CYCLES));
          axi_busy = 0;
        end
      end

      // Next access, every fourth with its response held off for two cycles after it appears
      if (!axi_busy && axi_queue.size() > 0 && axi_rst_n) begin
        axi_current = axi_queue.pop_front();
        axi_busy = 1;
        axi_wait = 0;
        aw_done = !axi_current.write;
        w_done = !axi_current.write;
        ar_done = axi_current.write;
        ready_delay = (accesses_started % 4 == 3) ? 2 : 0;
        accesses_started++;
        // Second access of a pair. A write behind a read marked ahead holds its data back two cycles.
        if (axi_queue.size() > 0 && ((axi_current.write && axi_queue[0].paired)
                                     || (axi_current.ahead && axi_queue[0].write))) begin
          axi_partner = axi_queue.pop_front();
          partner_busy = 1;
          {partner_aw_done, partner_w_done, partner_ar_done} = 3'b000;
          write_hold = axi_partner.write ? 2 : 0;
        end
      end else begin
        if (ready_delay > 0 && (axi_current.write ? sampled_bvalid : sampled_rvalid))
          ready_delay--;
        if (write_hold > 0)
          write_hold--;
      end

      has_write  = (axi_busy && axi_current.write) || (partner_busy && axi_partner.write);
      has_read   = (axi_busy && !axi_current.write) || (partner_busy && !axi_partner.write);
      write_side = (partner_busy && axi_partner.write) ? axi_partner : axi_current;
      read_side  = (partner_busy && !axi_partner.write) ? axi_partner : axi_current;
      s_axi_awvalid = (axi_busy && !aw_done) || (partner_busy && axi_partner.write && !partner_aw_done);
      s_axi_wvalid  = ((axi_busy && !w_done) || (partner_busy && axi_partner.write && !partner_w_done)) && write_hold == 0;
      s_axi_arvalid = (axi_busy && !ar_done) || (partner_busy && !axi_partner.write && !partner_ar_done);
      s_axi_awaddr  = has_write ? write_side.address : 12'h0;
      s_axi_wdata   = has_write ? write_side.data : 32'h0;
      s_axi_wstrb   = has_write ? write_side.strobe : 4'h0;
      s_axi_araddr  = has_read ? read_side.address : 12'h0;
      s_axi_bready  = axi_busy && axi_current.write && aw_done && w_done && ready_delay == 0;
      s_axi_rready  = axi_busy && !axi_current.write && ar_done && ready_delay == 0;

      #1;
      sampled_awready = s_axi_awready;
      sampled_wready  = s_axi_wready;
      sampled_bvalid  = s_axi_bvalid;
      sampled_bresp   = s_axi_bresp;
      sampled_arready = s_axi_arready;
      sampled_rvalid  = s_axi_rvalid;
      sampled_rresp   = s_axi_rresp;
      sampled_rdata   = s_axi_rdata;
    end
  end

  // ------------------------------------------------------------------------
  // Timebase, timed events and chip checkers on the free sym clock
  // ------------------------------------------------------------------------
  function automatic void dispatch(case_event_t entry);
    access_t access;
    string   origin;

    origin = $sformatf("line %0d", entry.line);
    case (entry.kind)
      EVENT_SEGMENT:
        mac_queue.push_back('{first_word: entry.first_word, word_count: entry.word_count, line: entry.line});

      EVENT_AXI_WRITE, EVENT_AXI_READ: begin
        access = '{default: 0};
        access.write = entry.kind == EVENT_AXI_WRITE;
        access.address = entry.address;
        access.data = entry.data;
        access.strobe = entry.strobe;
        access.data_any = entry.data_any;
        access.data_other = entry.data_other;
        access.data_two = entry.data_two;
        access.paired = entry.paired;
        access.ahead = entry.ahead;
        access.response = entry.response;
        access.response_other = entry.response_other;
        access.response_two = entry.response_two;
        access.origin = origin;
        axi_queue.push_back(access);
      end

      EVENT_RESET:
        case (entry.domain)
          DOMAIN_CORE: core_reset_request = entry.amount;
          DOMAIN_AXI:  axi_reset_request = entry.amount;
          default: begin
            sym_reset_left = entry.amount;
            sym_rst_n = 0;
          end
        endcase

      EVENT_STOP:
        if (entry.domain == DOMAIN_CORE) begin
          core_stop_request = real'(entry.amount);
        end else begin
          sym_stop_until = $realtime + real'(entry.amount);
          sym_stopped = 1;
          sym_gate = 0;
          stops_done++;
          sym_stops_done++;
        end

      EVENT_STROBE_SHIFT: begin
        next_strobe = next_strobe + entry.amount;
        if (next_strobe < sym_edge)
          next_strobe = sym_edge;
      end

      default:
        pending_skip = 1;
    endcase
  endfunction

  function automatic void check_channel(int channel, logic valid, logic [11:0] chip_i, logic [11:0] chip_q);
    expect_t expected;
    longint  offset;
    int      slot;
    int      key;

    if ($isunknown(valid)) begin
      fail_note($sformatf("chip%0d_valid is unknown at edge %0d", channel, sym_edge));
      return;
    end
    if (!valid && (chip_i !== 12'h0 || chip_q !== 12'h0)) begin
      fail_note($sformatf("chip%0d_i/q is %0d/%0d while valid is low", channel, $signed(chip_i), $signed(chip_q)));
      return;
    end
    if (valid && (!sym_rst_n || !core_rst_n)) begin
      fail_note($sformatf("chip%0d_valid is high during a %0s reset", channel, sym_rst_n ? "core" : "sym"));
      return;
    end
    if (frame_now < 0) begin
      if (valid)
        fail_note($sformatf("chip%0d_valid high before the first strobe", channel));
      return;
    end

    key = frame_now * 2 + channel;
    expected = expects[key];
    offset = sym_edge - frame_start;
    slot = (offset >= FIRST_CHIP_EDGE && (offset - FIRST_CHIP_EDGE) % CYCLES_PER_CHIP == 0)
           ? int'((offset - FIRST_CHIP_EDGE) / CYCLES_PER_CHIP) : -1;

    if (valid) begin
      chips_seen[key] = chips_seen.exists(key) ? chips_seen[key] + 1 : 1;
      if (!first_seen.exists(key) && strobe_dut_edge.exists(frame_now)) begin
        first_seen[key] = 1;
        first_delay_count++;
        if (first_delay_count == 1 || int'(dut_edge - strobe_dut_edge[frame_now]) > first_delay_max)
          first_delay_max = int'(dut_edge - strobe_dut_edge[frame_now]);
        if (first_delay_count == 1 || int'(dut_edge - strobe_dut_edge[frame_now]) < first_delay_min)
          first_delay_min = int'(dut_edge - strobe_dut_edge[frame_now]);
      end
    end

    if (valid && (slot < 0 || slot >= expected.count)) begin
      chips_misplaced++;
      chip_note(key, $sformatf("frame %0d channel %0d: valid at strobe+%0d, no chip expected there (%0s %0d)",
                               frame_now, channel, offset, expected.must ? "must" : "may", expected.count));
    end else if (valid) begin
      chips_checked++;
      if ($signed(chip_i) != expect_i[expected.first + slot] || $signed(chip_q) != expect_q[expected.first + slot]) begin
        chips_wrong++;
        chip_note(key, $sformatf("frame %0d channel %0d chip %0d: %0d/%0d, expected %0d/%0d", frame_now, channel, slot,
                                 $signed(chip_i), $signed(chip_q), expect_i[expected.first + slot],
                                 expect_q[expected.first + slot]));
      end
    end else if (expected.must && slot >= 0 && slot < expected.count) begin
      chips_missing++;
      chip_note(key, $sformatf("frame %0d channel %0d chip %0d: missing, expected %0d/%0d", frame_now, channel, slot,
                               expect_i[expected.first + slot], expect_q[expected.first + slot]));
    end
  endfunction

  function automatic bit due(case_event_t entry);
    return grid_start >= 0
           && sym_edge >= grid_start + longint'(entry.frame) * span + longint'(entry.position) * CYCLES_PER_CHIP
                          + longint'(entry.shift);
  endfunction

  initial begin : timebase
    wait (case_loaded);
    span = longint'(frame_k) * 1024;
    #1;
    sym_rst_n = 0;

    forever begin
      @(negedge sym_free);
      sym_edge++;

      // Clock stop and sym reset
      if (sym_stopped && $realtime >= sym_stop_until) begin
        sym_stopped = 0;
        sym_gate = 1;
      end
      if (sym_edge == RESET_CYCLES) begin
        sym_rst_n = 1;
      end else if (sym_edge == 2 * RESET_CYCLES) begin
        sym_rst_n = 0;
      end else if (sym_edge == 3 * RESET_CYCLES) begin
        sym_rst_n = 1;
        sym_checks_on = 1;
      end else if (sym_reset_left > 0) begin
        sym_reset_left--;
        if (sym_reset_left == 0) begin
          sym_rst_n = 1;
          resets_done++;
          push_reset_reads("sym", 0);
        end
      end

      // Frame grid starts once the setup is written and the initial sym reset is over
      if (grid_start < 0 && setup_done && sym_checks_on) begin
        grid_start = sym_edge + 8;
        next_strobe = grid_start;
      end

      // End of the last frame
      if (grid_start >= 0 && frame_now == frames - 1 && sym_edge >= grid_start + longint'(frames) * span) begin
        frame_strobe = 0;
        frame_minislot = 0;
        run_done = 1;
        break;
      end

      // Events due at this edge
      while (mac_events.size() > 0 && due(mac_events[0]))
        dispatch(mac_events.pop_front());
      while (axi_events.size() > 0 && due(axi_events[0]))
        dispatch(axi_events.pop_front());
      while (other_events.size() > 0 && due(other_events[0]))
        dispatch(other_events.pop_front());

      // Strobe, with a shifted one followed by the grid again
      if (next_strobe >= 0 && sym_edge == next_strobe) begin
        frame_now++;
        frame_start = sym_edge;
        frame_strobe = 1;
        frame_minislot = minislot0 + 16'((frame_now + (pending_skip ? 1 : 0)) * minislots);
        pending_skip = 0;
        next_strobe = grid_start + longint'(frame_now + 1) * span;
      end else begin
        frame_strobe = 0;
        frame_minislot = 0;
      end

      // Edges that the design sees
      if (sym_gate) begin
        dut_edge++;
        if (sym_edge == frame_start && frame_now >= 0)
          strobe_dut_edge[frame_now] = dut_edge;
      end

      // Outputs as this edge samples them
      #1;
      if (sym_gate && sym_checks_on) begin
        check_channel(0, chip0_valid, chip0_i, chip0_q);
        check_channel(1, chip1_valid, chip1_i, chip1_q);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------------
  initial begin : watchdog
    wait (case_loaded);
    #(run_length_ns);
    fail_note($sformatf("watchdog: no end after %0.0f ns (frame %0d, %0d of %0d words, %0d accesses queued)",
                        run_length_ns, frame_now, words_sent, mac_words.size(), axi_queue.size()));
    final_report();
  end

  // ------------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------------
  function automatic void final_report();
    int    full_frames;
    int    full_chips;
    int    resets_expected;
    int    stops_expected;
    int    segments_expected;
    int    accesses_expected;
    int    key;
    int    lines;
    real   rate;
    string reason;

    // Expected events
    resets_expected = 0;
    stops_expected = 0;
    segments_expected = 0;
    accesses_expected = 1 + setup_accesses.size();
    foreach (events[i]) begin
      if (events[i].kind == EVENT_RESET) begin
        resets_expected++;
        accesses_expected += 2;
      end
      if (events[i].kind == EVENT_STOP)
        stops_expected++;
      if (events[i].kind == EVENT_SEGMENT)
        segments_expected++;
      if (events[i].kind == EVENT_AXI_WRITE || events[i].kind == EVENT_AXI_READ)
        accesses_expected++;
    end

    // Frames at full load on both channels
    full_frames = 0;
    full_chips = 0;
    for (int frame = 0; frame < frames; frame++) begin
      if (expects[frame * 2].must && expects[frame * 2 + 1].must
          && expects[frame * 2].count == frame_k * CHIPS_PER_SPI && expects[frame * 2 + 1].count == frame_k * CHIPS_PER_SPI) begin
        full_frames++;
        for (int channel = 0; channel < 2; channel++) begin
          key = frame * 2 + channel;
          full_chips += chips_seen.exists(key) ? chips_seen[key] : 0;
        end
      end
    end

    // Frames with mismatches
    lines = 0;
    foreach (mismatch_count[index]) begin
      if (lines < PRINT_LIMIT)
        $display("FRAME %0d channel %0d: %0s %0d, %0d valid, %0d mismatches", index / 2, index % 2,
                 expects[index].must ? "must" : "may", expects[index].count,
                 chips_seen.exists(index) ? chips_seen[index] : 0, mismatch_count[index]);
      lines++;
    end

    $display("BENCH case %s: %0d frames, %0d chips checked, %0d chip mismatches, %0d other errors", case_title,
             frame_now + 1, chips_checked, chip_errors, errors);
    $display("BENCH events: %0d of %0d segments, %0d of %0d words, %0d of %0d AXI accesses, %0d of %0d resets, %0d of %0d stops",
             segments_sent, segments_expected, words_sent, mac_words.size(), accesses_done, accesses_expected,
             resets_done, resets_expected, stops_done, stops_expected);
    $display("BENCH chips: %0d wrong, %0d missing, %0d outside their slot", chips_wrong, chips_missing, chips_misplaced);
    $display("BENCH outcomes: %0d AXI accesses with two allowed outcomes, %0d of them gave the second", two_outcomes,
             second_outcomes);
    $display("BENCH stops: %0d core, %0d sym", core_stops_done, sym_stops_done);
    $display("BENCH length: %.0f ns, %0d core_clk periods", $realtime, longint'($realtime / core_period));

    // Figures
    if (full_frames > 0) begin
      rate = real'(full_chips) / (real'(full_frames) * real'(frame_k) * 1024.0 * SYM_PERIOD_NS / 1000.0);
      $display("FIGURE chip_rate_mcps %.6f", rate);
    end
    if (first_delay_count > 0) begin
      $display("FIGURE strobe_to_chip_max %0d", first_delay_max);
      $display("FIGURE strobe_to_chip_spread %0d", first_delay_max - first_delay_min);
    end

    // Every failed condition goes into the verdict line
    reason = "";
    if (chip_errors > 0)
      reason = {reason, $sformatf(", %0d chip mismatches", chip_errors)};
    if (errors > 0)
      reason = {reason, $sformatf(", %0d other errors", errors)};
    if (!run_done)
      reason = {reason, ", the run did not reach its last frame"};
    if (words_sent != mac_words.size() || segments_sent != segments_expected)
      reason = {reason, $sformatf(", %0d of %0d MAC words not accepted", mac_words.size() - words_sent, mac_words.size())};
    if (accesses_done != accesses_expected)
      reason = {reason, $sformatf(", %0d AXI accesses not completed", accesses_expected - accesses_done)};
    if (resets_done != resets_expected || stops_done != stops_expected)
      reason = {reason, ", not every reset or clock stop took place"};
    if (second_outcomes < second_needed)
      reason = {reason, $sformatf(", %0d of at least %0d accesses gave their second outcome", second_outcomes,
                                  second_needed)};
    if (case_name == "workload" && (full_frames == 0 || first_delay_count == 0))
      reason = {reason, ", no frame at full load for the figures"};
    if (reason != "")
      reason = reason.substr(2, reason.len() - 1);

    if (reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s", reason);
    $finish;
  endfunction

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin : main_sequence
    access_t access;
    real     stopped_ns;

    case_title = "";

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 13.333;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      parse_error(0, "no +case given");
    else
      load_case(case_name);
    if (parse_errors > 0) begin
      $display("BENCH FAIL: %0d errors in the case file", parse_errors);
      $finish;
    end else begin
      $display("BENCH case %s: K %0d, C %0d, %0d frames, %0d events, %0d MAC words, period %.3f ns", case_title, frame_k,
               1 << codes_log2, frames, events.size(), mac_words.size(), core_period);

      stopped_ns = 0;
      foreach (events[i])
        if (events[i].kind == EVENT_STOP)
          stopped_ns += real'(events[i].amount);
      run_length_ns = 1.25 * (real'(frames) * real'(frame_k) * 1024.0 * SYM_PERIOD_NS + stopped_ns) + 200000.0;

      // Setup accesses ahead of the first strobe
      access = '{default: 0};
      access.address = 12'h000;
      access.data = ID_VALUE;
      access.origin = "ID read at start";
      axi_queue.push_back(access);
      foreach (setup_accesses[i])
        axi_queue.push_back(setup_accesses[i]);
      case_loaded = 1;

      wait (first_reset_done);
      wait (axi_queue.size() == 0 && !axi_busy && !partner_busy);
      setup_done = 1;

      wait (run_done);
      repeat (2 * AXI_WAIT_CYCLES) begin
        if (axi_queue.size() == 0 && !axi_busy && !partner_busy && mac_queue.size() == 0 && !mac_busy)
          break;
        @(negedge core_free);
      end
      final_report();
    end
  end

endmodule
