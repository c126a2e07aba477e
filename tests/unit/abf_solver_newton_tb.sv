// Newton unit over every input that reaches its result, against the seed and step formulas.
module abf_solver_newton_tb;

  localparam int LATENCY = 8;

  typedef struct {
    bit          recip;
    logic [29:0] value;
    logic [3:0]  half_width;
    longint      result;
  } request_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        request = 1'b0;
  logic        request_recip = 1'b0;
  logic [29:0] value = '0;
  logic [3:0]  half_width = '0;
  logic [2:0]  request_tag = '0;
  logic        result_valid;
  logic        result_recip;
  logic [2:0]  result_tag;
  logic [14:0] result;

  abf_solver_newton #(
    .TAG_WIDTH(3)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .request      (request),
    .request_recip(request_recip),
    .value        (value),
    .half_width   (half_width),
    .request_tag  (request_tag),
    .result_valid (result_valid),
    .result_recip (result_recip),
    .result_tag   (result_tag),
    .result       (result)
  );

  always #5 clk = !clk;

  // REFERENCE
  function automatic longint floor_sqrt(input longint number);
    longint root;
    root = longint'($sqrt(real'(number)));
    while (root * root > number) begin
      root--;
    end
    while ((root + 1) * (root + 1) <= number) begin
      root++;
    end
    return root;
  endfunction

  function automatic longint clamp(input longint number);
    return (number > 32767) ? 32767 : number;
  endfunction

  function automatic longint rsqrt(input longint pivot, input int q);
    longint m;
    longint y0;
    longint t;
    longint u;
    m  = pivot <<< (28 - 2 * q);
    y0 = floor_sqrt((longint'(1) <<< 36) / (2 * (m >>> 23) + 1));
    t  = (m >>> 14) * ((y0 * y0) >>> 14);
    u  = (longint'(3) <<< 30) - t;
    return clamp((y0 * u) >>> 31);
  endfunction

  function automatic longint recip(input longint mantissa);
    longint r0;
    longint t;
    longint u;
    r0 = (longint'(1) <<< 22) / (2 * (mantissa >>> 8) + 1);
    t  = mantissa * r0;
    u  = (longint'(1) <<< 30) - t;
    return clamp((r0 * u) >>> 29);
  endfunction

  // REQUESTS
  // The square root reads m >> 14 only, so each of its 49,152 values is sent once with a random q of
  // 7 or more and random low bits of the pivot. A pivot with q below 7 has no low bits that m drops,
  // so every such pivot is sent as well.
  request_t requests [$];

  function automatic request_t pivot_request(input longint pivot, input int q);
    request_t entry;
    entry.recip      = 1'b0;
    entry.value      = 30'(pivot);
    entry.half_width = 4'(q);
    entry.result     = rsqrt(pivot, q);
    return entry;
  endfunction

  initial begin
    request_t entry;
    request_t sent [$];
    int       q;
    int       misses;
    int       issued;
    int       checked;
    int       roots;
    longint   cycle;
    longint   due [$];

    for (longint high = 1 << 14; high < 1 << 16; high++) begin
      q = $urandom_range(14, 7);
      requests.push_back(pivot_request((high << (2 * q - 14)) | ($urandom & ((1 << (2 * q - 14)) - 1)), q));
    end
    for (q = 0; q < 7; q++) begin
      for (longint pivot = 1 << (2 * q); pivot < 1 << (2 * q + 2); pivot++) begin
        requests.push_back(pivot_request(pivot, q));
      end
    end
    roots = requests.size();
    for (longint mantissa = 1 << 14; mantissa < 1 << 15; mantissa++) begin
      entry.recip      = 1'b1;
      entry.value      = 30'(mantissa);
      entry.half_width = 4'($urandom);
      entry.result     = recip(mantissa);
      requests.push_back(entry);
    end
    requests.shuffle();

    // DRIVE AND CHECK
    misses  = 0;
    issued  = 0;
    checked = 0;
    cycle   = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (checked < requests.size() && cycle < 4 * requests.size()) begin
      @(negedge clk);
      cycle++;

      if (result_valid) begin
        if (sent.size() == 0) begin
          misses++;
          $display("MISS: result with no request");
        end else begin
          entry = sent.pop_front();
          if (longint'(result) != entry.result || result_recip != entry.recip
              || result_tag != 3'(checked) || cycle != due.pop_front()) begin
            misses++;
            if (misses <= 5) begin
              $display("MISS %s of %0d (q %0d): %0d tag %0d, expected %0d tag %0d", entry.recip ? "recip" : "rsqrt",
                       entry.value, entry.half_width, result, result_tag, entry.result, checked % 8);
            end
          end
          checked++;
        end
      end

      // A request most cycles, with gaps
      request = (issued < requests.size()) && ($urandom_range(7) != 0);
      if (request) begin
        entry         = requests[issued];
        request_recip = entry.recip;
        value         = entry.value;
        half_width    = entry.half_width;
        request_tag   = 3'(issued);
        sent.push_back(entry);
        due.push_back(cycle + LATENCY);
        issued++;
      end else begin
        request_recip = 1'($urandom);
        value         = 30'($urandom);
        half_width    = 4'($urandom);
        request_tag   = 3'($urandom);
      end
    end

    $display("%0d square roots, %0d reciprocals, %0d checked, %0d misses", roots, requests.size() - roots, checked, misses);
    $display("UNIT %s abf_solver_newton", (misses == 0 && checked == requests.size()) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
