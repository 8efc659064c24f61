// ============================================================================
// tb_coefficient_solver.sv : solver sweeps against the model
// ============================================================================

module tb_coefficient_solver;
  import ssb_pkg::*;

  parameter int LOG2_BINS = 6;

  localparam int BINS         = 1 << LOG2_BINS;
  localparam int IDLE_LIMIT   = 200_000;
  localparam int WINDOW_LIMIT = 2_000;

  // --------------------------------------------------------------------------
  // Clock, reset and the solver
  // --------------------------------------------------------------------------
  logic solver_clk = 1'b0;
  logic solver_rst = 1'b1;

  always #8 solver_clk = ~solver_clk;

  logic [31:0]              min_power = '0;
  logic                     cal_point_strobe = 1'b0;
  logic [27+BIN_W:0]        cal_point = '0;
  logic                     cal_release;
  logic [8:0]               cal_release_point;
  logic                     window_request;
  logic [BIN_W-1:0]         window_start_bin;
  logic [BIN_W:0]           window_count;
  logic                     window_polarization;
  logic                     window_ready = 1'b0;
  logic                     window_valid = 1'b0;
  logic [ACC_W-1:0]         window_data = '0;
  logic [1:0]               window_spectrum = '0;
  logic                     window_last = 1'b0;
  logic                     window_overlap = 1'b0;
  logic                     window_pop;
  logic                     bank_request;
  logic                     bank_grant = 1'b0;
  logic                     write_valid;
  logic                     write_combiner;
  logic                     write_sideband;
  logic [BIN_W-1:0]         write_bin;
  logic [2*COEF_W-1:0]      write_data;
  logic                     bank_done;
  logic [15:0]              bank_set_id;
  logic [31:0]              status;

  coefficient_solver #(.LOG2_BINS(LOG2_BINS)) dut (
    .solver_clk          (solver_clk),
    .solver_rst          (solver_rst),
    .min_power           (min_power),
    .cal_point_strobe    (cal_point_strobe),
    .cal_point           (cal_point),
    .cal_release         (cal_release),
    .cal_release_point   (cal_release_point),
    .cal_release_accept  (cal_release),
    .window_request      (window_request),
    .window_start_bin    (window_start_bin),
    .window_count        (window_count),
    .window_polarization (window_polarization),
    .window_ready        (window_ready),
    .window_cancelled    (1'b0),
    .window_valid        (window_valid),
    .window_data         (window_data),
    .window_spectrum     (window_spectrum),
    .window_last         (window_last),
    .window_overlap      (window_overlap),
    .window_pop          (window_pop),
    .bank_request        (bank_request),
    .bank_grant          (bank_grant),
    .write_valid         (write_valid),
    .write_ready         (bank_grant),
    .write_combiner      (write_combiner),
    .write_sideband      (write_sideband),
    .write_bin           (write_bin),
    .write_data          (write_data),
    .bank_done           (bank_done),
    .bank_set_id         (bank_set_id),
    .status              (status)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int    errors;
  int    checks;
  string sweep_name = "power-up";

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("ERROR %0.1f ns, %s: %s", $realtime, sweep_name, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bank side: grant one cycle after the request, every write taken
  // --------------------------------------------------------------------------
  logic [2*COEF_W-1:0] written [2][2][BINS];
  bit                  write_seen [2][2][BINS];
  int                  writes;
  int                  requests;
  int                  sets_done;
  logic [15:0]         last_set_id;

  always @(posedge solver_clk) begin
    bank_grant <= bank_request && !solver_rst;
    if (bank_request && !bank_grant) requests++;
    if (write_valid && bank_grant) begin
      written[write_combiner][write_sideband][write_bin] = write_data;
      write_seen[write_combiner][write_sideband][write_bin] = 1'b1;
      writes++;
    end
    if (bank_done) begin
      sets_done++;
      last_set_id = bank_set_id;
    end
  end

  // Point store words as the solver writes them
  logic [71:0] store_words [$];

  always @(posedge solver_clk)
    if (dut.store_write) store_words.push_back(dut.store_word);

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  string lines [$];
  int    line_number;
  bit    parity;
  int    points;
  int    frames;
  bit    overlap;
  bit    release_due;
  int    release_point;

  function automatic bit data_line(string line);
    return line.len() > 1 && !(line[0] == "/" && line[1] == "/");
  endfunction

  task automatic load(string path);
    int    file;
    string text;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(text, file) > 0)
      if (data_line(text)) lines.push_back(text);
      else if (text.len() > 10 && text.substr(0, 9) == "// sweep: ") lines.push_back(text);
    $fclose(file);
  endtask

  function automatic string next_line();
    if (line_number >= lines.size()) $fatal(1, "vector file ends inside a command");
    return lines[line_number++];
  endfunction

  task automatic wait_release();
    int cycles;
    if (!release_due) return;
    cycles = 0;
    while (!cal_release) begin
      @(posedge solver_clk);
      #1;
      if (++cycles > WINDOW_LIMIT) begin
        check(1'b0, $sformatf("no release of point %03h", release_point));
        release_due = 1'b0;
        return;
      end
    end
    check(cal_release_point == 9'(release_point),
          $sformatf("release of point %03h, expected %03h", cal_release_point, release_point));
    @(posedge solver_clk);
    #1;
    release_due = 1'b0;
  endtask

  task automatic send_point(int tone, int index, int bin, bit abort);
    @(posedge solver_clk);
    #1;
    cal_point_strobe = 1'b1;
    cal_point        = '0;
    cal_point[6:0]   = 7'(index);
    cal_point[7]     = tone[0];
    cal_point[8]     = !abort && tone == 0 && index == 0;
    cal_point[9]     = !abort && tone == 1 && index == points - 1;
    cal_point[10]    = parity;
    cal_point[11]    = abort;
    cal_point[11+BIN_W:12] = BIN_W'(bin);
    cal_point[27+BIN_W:12+BIN_W] = abort ? 16'd0 : 16'(frames);
    if (abort) cal_point[9:0] = '0;
    @(posedge solver_clk);
    #1;
    cal_point_strobe = 1'b0;
  endtask

  // One window: the request is checked against the command, the 20 sums are
  // offered one a cycle, and the point store word is checked after it
  task automatic serve_window(int polarization, int start, logic [71:0] word);
    logic [ACC_W-1:0] sums [20];
    logic [63:0]      value;
    int               cycles;
    for (int k = 0; k < 20; k++) begin
      string text;
      text = next_line();
      if ($sscanf(text, "d %h", value) != 1) $fatal(1, "unparsed line: %s", text);
      sums[k] = value[ACC_W-1:0];
    end

    cycles = 0;
    while (!window_request) begin
      @(posedge solver_clk);
      #1;
      if (++cycles > WINDOW_LIMIT) begin
        check(1'b0, $sformatf("no window request for pol %0d at bin %0d", polarization, start));
        return;
      end
    end
    check(int'(window_start_bin) == start && int'(window_polarization) == polarization && window_count == 5,
          $sformatf("window of %0d bins from bin %0d pol %0d, expected 5 from bin %0d pol %0d", window_count,
                    window_start_bin, window_polarization, start, polarization));
    window_ready = 1'b1;
    @(posedge solver_clk);
    #1;
    window_ready = 1'b0;
    for (int k = 0; k < 20; k++) begin
      window_valid    = 1'b1;
      window_data     = sums[k];
      window_spectrum = 2'(k % 4);
      window_last     = k == 19;
      window_overlap  = overlap;
      while (!window_pop) begin
        @(posedge solver_clk);
        #1;
      end
      @(posedge solver_clk);
      #1;
    end
    window_valid   = 1'b0;
    window_last    = 1'b0;
    window_overlap = 1'b0;

    cycles = 0;
    while (store_words.size() == 0 && cycles < WINDOW_LIMIT) begin
      @(posedge solver_clk);
      #1;
      cycles++;
    end
    if (store_words.size() == 0) begin
      check(1'b0, $sformatf("no point store write for pol %0d at bin %0d", polarization, start));
    end else begin
      logic [71:0] stored;
      stored = store_words.pop_front();
      check(stored == word, $sformatf("point store word %018h for pol %0d at bin %0d, the model gives %018h", stored,
                                      polarization, start, word));
    end
  endtask

  // The end of a sweep: the solver goes idle, SOLVER_STATUS and the set are
  // checked, and a refused sweep must not have asked for the bank
  task automatic end_sweep(logic [31:0] expected_status, logic [15:0] expected_id, int requests_before,
                           int sets_before, ref logic [2*COEF_W-1:0] expected [2][2][BINS]);
    int cycles;
    wait_release();
    repeat (4) @(posedge solver_clk);
    #1;
    cycles = 0;
    while ((bank_request || status[24]) && cycles < IDLE_LIMIT) begin
      @(posedge solver_clk);
      #1;
      cycles++;
    end
    check(cycles < IDLE_LIMIT, "the solver did not go idle");
    check(status == expected_status, $sformatf("SOLVER_STATUS %08h, the model gives %08h", status, expected_status));
    if (expected_id == 0) begin
      check(requests == requests_before && sets_done == sets_before,
            $sformatf("%0d bank requests and %0d bank-ready for a sweep that must not swap",
                      requests - requests_before, sets_done - sets_before));
    end else begin
      int wrong;
      wrong = 0;
      check(sets_done == sets_before + 1 && last_set_id == expected_id,
            $sformatf("%0d bank-ready, set ID %04h, expected one with %04h", sets_done - sets_before, last_set_id,
                      expected_id));
      for (int p = 0; p < 2; p++)
        for (int s = 0; s < 2; s++)
          for (int b = 0; b < BINS; b++)
            if (!write_seen[p][s][b] || written[p][s][b] != expected[p][s][b]) begin
              wrong++;
              if (wrong <= 4)
                check(1'b0, $sformatf("pol %0d sideband %0d bin %0d: written %09h (seen %0b), the model gives %09h",
                                      p, s, b, written[p][s][b], write_seen[p][s][b], expected[p][s][b]));
            end
      check(wrong == 0, $sformatf("%0d coefficients differ from the model", wrong));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    string                path;
    string                text;
    logic [2*COEF_W-1:0]  expected [2][2][BINS];
    int                   requests_before;
    int                   sets_before;
    int                   sweeps;
    int                   refused_sweeps;

    if (!$value$plusargs("sweeps=%s", path)) $fatal(1, "no +sweeps= file");
    load(path);

    repeat (4) @(posedge solver_clk);
    #1 solver_rst = 1'b0;

    while (line_number < lines.size()) begin
      text = next_line();
      case (text[0])
        "/": begin
          sweep_name = text.substr(10, text.len() - 2);
        end
        "s": begin
          int count, accumulated;
          if ($sscanf(text, "s %d %d", count, accumulated) != 2) $fatal(1, "unparsed line: %s", text);
          wait_release();
          points          = count;
          frames          = accumulated;
          parity          = !parity;
          requests_before = requests;
          sets_before     = sets_done;
          foreach (write_seen[p, s, b]) write_seen[p][s][b] = 1'b0;
        end
        "m": begin
          logic [31:0] value;
          if ($sscanf(text, "m %h", value) != 1) $fatal(1, "unparsed line: %s", text);
          min_power = value;
        end
        "p": begin
          int tone, index, bin;
          if ($sscanf(text, "p %d %d %d", tone, index, bin) != 3) $fatal(1, "unparsed line: %s", text);
          wait_release();
          overlap = 1'b0;
          send_point(tone, index, bin, 1'b0);
          release_due   = 1'b1;
          release_point = {parity, tone[0], 7'(index)};
        end
        "o": begin
          overlap = 1'b1;
        end
        "w": begin
          int          polarization, start;
          logic [71:0] word;
          if ($sscanf(text, "w %d %d %h", polarization, start, word) != 3) $fatal(1, "unparsed line: %s", text);
          serve_window(polarization, start, word);
        end
        "a": begin
          wait_release();
          send_point(0, 0, 0, 1'b1);
        end
        "c": begin
          int          polarization, sideband, bin;
          logic [16:0] re, im;
          if ($sscanf(text, "c %d %d %d %h %h", polarization, sideband, bin, re, im) != 5)
            $fatal(1, "unparsed line: %s", text);
          expected[polarization][sideband][bin] = {re, im};
        end
        "e": begin
          logic [31:0] value;
          logic [15:0] set_id;
          if ($sscanf(text, "e %h %h", value, set_id) != 2) $fatal(1, "unparsed line: %s", text);
          end_sweep(value, set_id, requests_before, sets_before, expected);
          sweeps++;
          if (value[29:28] == 2'd2) refused_sweeps++;
          $display("%s: SOLVER_STATUS %08h, set %04h", sweep_name, status, set_id);
        end
        default: $fatal(1, "unparsed line: %s", text);
      endcase
    end

    check(sweeps == 10 && refused_sweeps == 5, $sformatf("%0d sweeps, %0d refused, in the vector file", sweeps,
                                                        refused_sweeps));
    if (errors != 0) begin
      $display("FAIL coefficient_solver: %0d errors in %0d checks", errors, checks);
      $fatal(1, "solver testbench failed");
    end
    $display("PASS coefficient_solver: %0d sweeps, %0d refused, %0d coefficient writes, %0d checks", sweeps,
             refused_sweeps, writes, checks);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL coefficient_solver: time limit, %0d errors in %0d checks", errors, checks);
    $fatal(1, "solver testbench timed out");
  end

endmodule
