// Span scoreboard against the reference model
module ptw_tb_scoreboard (
  input logic clk,
  input logic rst_n,
  input logic desc_valid,
  input logic desc_ready,
  input logic [255:0] desc_data,
  input logic span_valid,
  input logic span_ready,
  input logic [127:0] span_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import ptw_ref_model::*;
  import ptw_tb_report::*;

  typedef struct {
    descriptor_t descriptor;
    int serial;
    int min_epoch;
    int i1;
    int i2;
    int i3;
    longint offset;
  } expect_t;

  // settings written by the tests
  bit checking = 1'b0;
  int sync_epoch = 0;
  bit record_cycles = 1'b0;
  bit record_spans = 1'b0;

  // statistics
  longint spans = 0;
  longint aborted_spans = 0;
  longint cut_2m_spans = 0;
  longint descriptors = 0;
  longint last_span_cycle = 0;
  longint span_cycles [$];
  span_t recorded_spans [$];
  longint recorded_cycles [$];

  expect_t streams [4][$];
  bit abort_pending = 1'b0;
  logic [1:0] abort_stream = '0;
  logic [47:0] abort_gva = '0;
  logic [2:0] abort_code = '0;
  int aborted_keys [logic [67:0]];
  int fault_serial_limit = 0;
  logic previous_waiting = 1'b0;
  logic [127:0] previous_data = '0;

  function automatic logic [67:0] key_of(descriptor_t d, logic [47:0] gva);
    return {d.vmid, d.asid, gva[47:12]};
  endfunction

  function automatic bit idle();
    for (int s = 0; s < 4; s++) if (streams[s].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int stream_pending(int s);
    return streams[s].size();
  endfunction

  // Drop every expectation at a core reset
  function automatic void flush();
    for (int s = 0; s < 4; s++) streams[s].delete();
    abort_pending = 1'b0;
    aborted_keys.delete();
    previous_waiting = 1'b0;
  endfunction

  function automatic logic [47:0] cursor(expect_t entry);
    return reference::run_start(entry.descriptor, entry.i1, entry.i2, entry.i3) + 48'(entry.offset);
  endfunction

  function automatic logic [47:0] next_address(int s);
    if (streams[s].size() == 0) return '1;
    return cursor(streams[s][0]);
  endfunction

  function automatic string describe(span_t s);
    return $sformatf("stream %0d gva %h length %0d hpa %h write %b cut_2m %b aborted %b last %b", s.stream, s.gva,
                     s.length + 1, s.hpa, s.write, s.cut_2m, s.aborted, s.last);
  endfunction

  function automatic string describe_cursor(expect_t entry);
    descriptor_t d;
    d = entry.descriptor;
    return $sformatf("descriptor %0d base %h counts %0d %0d %0d %0d strides %0d %0d %0d at run %0d %0d %0d offset %0d",
                     entry.serial, d.base, d.count0, d.count1, d.count2, d.count3, $signed(d.stride1),
                     $signed(d.stride2), $signed(d.stride3), entry.i1, entry.i2, entry.i3, entry.offset);
  endfunction

  // Advance a cursor past one span of the given length
  function automatic bit advance(inout expect_t entry, input longint length);
    entry.offset = entry.offset + length;
    if (entry.offset < longint'(entry.descriptor.count0) + 1) return 1'b0;
    entry.offset = 0;
    entry.i1 = entry.i1 + 1;
    if (entry.i1 <= int'(entry.descriptor.count1)) return 1'b0;
    entry.i1 = 0;
    entry.i2 = entry.i2 + 1;
    if (entry.i2 <= int'(entry.descriptor.count2)) return 1'b0;
    entry.i2 = 0;
    entry.i3 = entry.i3 + 1;
    if (entry.i3 <= int'(entry.descriptor.count3)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void accept_descriptor(logic [255:0] bits);
    expect_t entry;
    entry.descriptor = reference::unpack_descriptor(bits);
    entry.serial = int'(descriptors);
    entry.min_epoch = sync_epoch;
    entry.i1 = 0;
    entry.i2 = 0;
    entry.i3 = 0;
    entry.offset = 0;
    if (bits[95:83] != 13'd0) report::fail("bench presented a descriptor with reserved bits set");
    streams[entry.descriptor.stream].push_back(entry);
    descriptors = descriptors + 1;
  endfunction

  // Check one span against its stream's cursor and the reference translation
  function automatic void check_span(span_t s);
    expect_t entry;
    logic [47:0] address;
    longint remaining;
    longint boundary;
    longint length;
    bit done;
    bit matched;
    logic [67:0] key;
    translation_t result;
    spans = spans + 1;
    last_span_cycle = cycle;
    if (record_cycles) span_cycles.push_back(cycle);
    if (record_spans) begin
      recorded_spans.push_back(s);
      recorded_cycles.push_back(cycle);
    end
    if (s.cut_2m) cut_2m_spans = cut_2m_spans + 1;
    if (streams[s.stream].size() == 0) begin
      report::fail($sformatf("span with no descriptor: %s", describe(s)));
      return;
    end
    entry = streams[s.stream][0];
    address = cursor(entry);
    key = key_of(entry.descriptor, address);
    if (s.gva != address)
      report::fail($sformatf("span gva expected %h: %s; %s", address, describe(s), describe_cursor(entry)));
    if (s.write != entry.descriptor.write) report::fail($sformatf("span direction: %s", describe(s)));
    if (s.reserved != 10'd0) report::fail($sformatf("span reserved bits %h", s.reserved));
    remaining = longint'(entry.descriptor.count0) + 1 - entry.offset;
    boundary = s.cut_2m ? 64'h20_0000 : 64'h1000;
    length = boundary - (longint'(address) % boundary);
    if (remaining < length) length = remaining;
    if (longint'(s.length) + 1 != length)
      report::fail($sformatf("span length expected %0d: %s; %s", length, describe(s), describe_cursor(entry)));
    done = advance(entry, length);
    if (s.last != done) report::fail($sformatf("span last flag expected %b: %s", done, describe(s)));
    if (s.aborted) begin
      aborted_spans = aborted_spans + 1;
      if (s.hpa != 48'd0) report::fail($sformatf("aborted span with an address: %s", describe(s)));
      if (abort_pending && abort_stream == s.stream && abort_gva == s.gva) begin
        abort_pending = 1'b0;
        if (abort_code >= FAULT_GUEST_NOT_PRESENT && abort_code <= FAULT_NO_CONTEXT)
          aborted_keys[key] = fault_serial_limit;
      end else if (!aborted_keys.exists(key)) begin
        report::fail($sformatf("span aborted with no abort of its walk: %s", describe(s)));
      end else if (entry.serial >= aborted_keys[key]) begin
        report::fail($sformatf("span of a descriptor accepted after its page's fault was presented left aborted: %s",
                               describe(s)));
      end
    end else begin
      if (aborted_keys.exists(key)) aborted_keys.delete(key);
      if (abort_pending && abort_stream == s.stream && abort_gva == s.gva)
        report::fail($sformatf("aborted head span left without its abort flag: %s", describe(s)));
      matched = 1'b0;
      for (int e = entry.min_epoch; e <= reference::epoch && !matched; e++) begin
        result = reference::translate(entry.descriptor.vmid, entry.descriptor.asid, s.gva, e);
        if (reference::span_fault(result, s.write, s.cut_2m) == FAULT_NONE && {result.ppn, s.gva[11:0]} == s.hpa)
          matched = 1'b1;
      end
      if (!matched) begin
        result = reference::translate(entry.descriptor.vmid, entry.descriptor.asid, s.gva, reference::epoch);
        report::fail($sformatf("span translation: %s; reference hpa %h fault %0d page_2m %b perm r%b w%b", describe(s),
                       {result.ppn, s.gva[11:0]}, reference::span_fault(result, s.write, s.cut_2m), result.page_2m,
                       result.perm_read, result.perm_write));
      end
    end
    if (done) begin
      void'(streams[s.stream].pop_front());
    end else begin
      streams[s.stream][0] = entry;
    end
  endfunction

  // Judge a fault record against the head span of its stream
  function automatic bit check_fault(logic [2:0] code, logic write, logic [1:0] stream, logic [47:0] gva,
                                     bit allow_page_size = 1'b0);
    expect_t entry;
    logic [47:0] address;
    translation_t result;
    logic [2:0] walk_code;
    bit matched;
    if (streams[stream].size() == 0) begin
      report::fail($sformatf("fault record on stream %0d with no descriptor", stream));
      return 1'b0;
    end
    entry = streams[stream][0];
    address = cursor(entry);
    if (gva != address) begin
      report::fail($sformatf("fault record gva %h, head span of stream %0d at %h", gva, stream, address));
      return 1'b0;
    end
    if (write != entry.descriptor.write) report::fail($sformatf("fault record write %b", write));
    matched = 1'b0;
    for (int e = entry.min_epoch; e <= reference::epoch && !matched; e++) begin
      result = reference::translate(entry.descriptor.vmid, entry.descriptor.asid, gva, e);
      walk_code = reference::span_fault(result, write, 1'b0);
      if (walk_code == code) matched = 1'b1;
      if (code == FAULT_PAGE_SIZE && allow_page_size && result.fault == FAULT_NONE && !result.page_2m)
        matched = 1'b1;
    end
    if (!matched) begin
      result = reference::translate(entry.descriptor.vmid, entry.descriptor.asid, gva, reference::epoch);
      report::fail($sformatf("fault code %0d at stream %0d gva %h, reference code %0d", code, stream, gva,
                     reference::span_fault(result, write, 1'b0)));
    end
    if (aborted_keys.exists(key_of(entry.descriptor, gva))) aborted_keys.delete(key_of(entry.descriptor, gva));

    // Descriptors accepted from now on come after this walk's fault, so none of their spans waits on it
    fault_serial_limit = int'(descriptors);
    return matched;
  endfunction

  function automatic void expect_abort(logic [1:0] stream, logic [47:0] gva, logic [2:0] code);
    abort_pending = 1'b1;
    abort_stream = stream;
    abort_gva = gva;
    abort_code = code;
  endfunction

  // sample the ports before each edge
  always @(negedge clk) begin
    if (!rst_n) begin
      flush();
    end else if (checking) begin
      if (previous_waiting && (!span_valid || span_data != previous_data))
        report::fail("span valid or data changed before its handshake");
      if (desc_valid && desc_ready) accept_descriptor(desc_data);
      if (span_valid && span_ready) check_span(reference::unpack_span(span_data));
      previous_waiting = span_valid && !span_ready;
      previous_data = span_data;
    end
  end

endmodule
