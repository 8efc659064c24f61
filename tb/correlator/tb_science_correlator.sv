// ============================================================================
// tb_science_correlator.sv : self-checking science correlator testbench
// ============================================================================

module tb_science_correlator;
  import ssb_pkg::*;

  parameter int LOG2_BINS = 6;

  localparam int BINS  = 1 << LOG2_BINS;
  localparam int WORDS = SPECTRA * BINS;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic               dsp_clk = 1'b0;
  logic               dsp_rst = 1'b1;
  logic               in_valid = 1'b0;
  bin_tag_t           in_tag = '0;
  logic signed [15:0] in_usb_a_re = '0;
  logic signed [15:0] in_usb_a_im = '0;
  logic signed [15:0] in_usb_b_re = '0;
  logic signed [15:0] in_usb_b_im = '0;
  logic signed [15:0] in_lsb_a_re = '0;
  logic signed [15:0] in_lsb_a_im = '0;
  logic signed [15:0] in_lsb_b_re = '0;
  logic signed [15:0] in_lsb_b_im = '0;
  logic               bank_retired;
  logic               bank_retired_bank;
  logic               bank_write_start;
  logic               bank_write_start_bank;
  logic               read_en = 1'b0;
  logic               read_bank = 1'b0;
  logic [2:0]         read_spectrum = '0;
  logic [BIN_W-1:0]   read_bin = '0;
  logic [ACC_W-1:0]   read_data;
  logic               read_valid;

  science_correlator #(.LOG2_BINS(LOG2_BINS)) dut (.*);

  always #4 dsp_clk = ~dsp_clk;

  // --------------------------------------------------------------------------
  // Vector files
  // --------------------------------------------------------------------------
  typedef struct packed {
    byte               kind;
    logic              rst;
    logic              valid;
    logic [TAG_W-1:0]  tag;
    logic [8*16-1:0]   parts;
    int                count;
  } line_t;

  line_t            lines [$];
  logic [ACC_W-1:0] model_sums [$];
  int               model_bank [$];

  function automatic bit data_line(string line);
    return line.len() > 1 && !(line[0] == "/" && line[1] == "/");
  endfunction

  task automatic load_lines(string path);
    int          file;
    string       text;
    line_t       line;
    logic [31:0] rst_bit, valid_bit, tag_word, count;
    logic [15:0] part [8];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(text, file) > 0) begin
      if (!data_line(text)) continue;
      line = '0;
      line.kind = text[0];
      case (text[0])
        "d": begin
          if ($sscanf(text, "d %h %h %h %h %h %h %h %h %h %h %h", rst_bit, valid_bit, tag_word, part[0], part[1],
                      part[2], part[3], part[4], part[5], part[6], part[7]) != 11)
            $fatal(1, "unparsed line: %s", text);
          line.rst   = rst_bit[0];
          line.valid = valid_bit[0];
          line.tag   = tag_word[TAG_W-1:0];
          line.parts = {part[0], part[1], part[2], part[3], part[4], part[5], part[6], part[7]};
        end
        "x", "q": begin
          if ($sscanf(text.substr(2, text.len() - 1), "%d", count) != 1) $fatal(1, "unparsed line: %s", text);
          line.count = int'(count);
        end
        "e": ;
        default: $fatal(1, "unparsed line: %s", text);
      endcase
      lines.push_back(line);
    end
    $fclose(file);
  endtask

  task automatic load_sums(string path);
    int          file;
    string       text;
    logic [63:0] value;
    int          bank;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "// integration %d, bank %d", value, bank) == 2) model_bank.push_back(bank);
      if (!data_line(text)) continue;
      if ($sscanf(text, "%h", value) != 1) $fatal(1, "unparsed sums line: %s", text);
      model_sums.push_back(value[ACC_W-1:0]);
    end
    $fclose(file);
    if (model_sums.size() != model_bank.size() * WORDS) $fatal(1, "sums file does not hold whole integrations");
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  typedef struct {
    int   cycle;
    logic bank;
    int   bin;
  } event_t;

  typedef struct {
    logic [ACC_W-1:0] value;
    int               cycle;
    logic             bank;
    int               spectrum;
    int               bin;
    bit               probe;
    int               job;
  } read_t;

  typedef struct {
    logic bank;
    int   integration;
    int   last_bin;
    int   issued;
    int   returned;
  } job_t;

  int     errors;
  int     cycle;
  int     resets;
  int     frames_in;
  int     integrations_checked;
  longint words_checked;
  int     probes_checked;
  int     copy_checks;
  int     retire_delay = -1;
  int     start_delay = -1;
  int     read_latency = -1;
  int     next_integration;

  event_t retire_expected [$];
  event_t start_expected [$];
  read_t  outstanding [$];
  job_t   jobs [$];

  logic [ACC_W-1:0] copy [2][WORDS];
  bit               copy_known [2];

  int   probe_bank = -1;
  int   probe_bin;
  int   probe_spectrum;
  int   probe_start = -1;
  bit   probe_saw_write;
  int   write_starts_probed;
  int   write_margin = -1000;

  // Probe reads by the cycle they were presented, counted from the
  // bank_write_start cycle. The first write is at the end of the fifth
  // cycle after the pulse, so a read presented up to the cycle after the
  // pulse returns the finished sum and one presented six or more cycles
  // after it the new sum.
  localparam int PROBE_SPAN = 8;

  int   probe_offsets [2*PROBE_SPAN+1] = '{default: 0};
  bit   probe_new_seen = 1'b0;
  int   line_index;

  task automatic error(string message);
    errors++;
    if (errors <= 25) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [ACC_W-1:0] job_value(job_t job, int spectrum, int bin);
    if (job.integration < 0) return copy[job.bank][spectrum * BINS + bin];
    return model_sums[job.integration * WORDS + spectrum * BINS + bin];
  endfunction

  // first bin of the next integration on a bank, looking ahead to the next reset
  function automatic int next_first_bin(logic bank);
    bin_tag_t tag;
    for (int i = line_index; i < lines.size(); i++) begin
      if (lines[i].kind != "d") continue;
      if (lines[i].rst) return 0;
      tag = bin_tag_t'(lines[i].tag);
      if (lines[i].valid && tag.first && tag.sof && tag.acc_bank == bank) return int'(tag.bin);
    end
    return 0;
  endfunction

  task automatic check_probe(read_t read);
    int offset;
    bit fresh;
    offset = read.cycle - probe_start;
    fresh  = read_data !== read.value;
    if (offset >= -PROBE_SPAN && offset <= PROBE_SPAN) probe_offsets[offset + PROBE_SPAN]++;
    if (fresh && offset <= 1)
      error($sformatf("bank %0d spectrum %0d bin %0d: read presented %0d cycles from bank_write_start returned new data",
                      read.bank, read.spectrum, read.bin, offset));
    else if (!fresh && probe_new_seen)
      error($sformatf("bank %0d spectrum %0d bin %0d: read presented %0d cycles after bank_write_start returned the finished sum after new data",
                      read.bank, read.spectrum, read.bin, offset));
    else if (!fresh && offset >= 6)
      error($sformatf("bank %0d spectrum %0d bin %0d: read presented %0d cycles after bank_write_start returned the finished sum",
                      read.bank, read.spectrum, read.bin, offset));
    if (fresh) probe_new_seen = 1'b1;
  endtask

  task automatic observe();
    read_t  read;
    event_t entry;

    if (dsp_rst && (read_valid || bank_retired || bank_write_start))
      error("read_valid, bank_retired or bank_write_start during reset");

    // retired bank
    if (bank_retired && !dsp_rst) begin
      if (retire_expected.size() == 0) begin
        error($sformatf("bank_retired for bank %0d with no last bin in flight", bank_retired_bank));
      end else begin
        entry = retire_expected.pop_front();
        if (bank_retired_bank !== entry.bank)
          error($sformatf("bank_retired names bank %0d, the integration used bank %0d", bank_retired_bank, entry.bank));
        if (retire_delay < 0) retire_delay = cycle - entry.cycle;
        if (cycle - entry.cycle != retire_delay)
          error($sformatf("bank_retired %0d cycles after the last bin, earlier %0d", cycle - entry.cycle, retire_delay));
        if (next_integration >= model_bank.size()) begin
          error("bank_retired after the last integration of the model");
        end else begin
          if (model_bank[next_integration] != int'(entry.bank))
            error($sformatf("integration %0d retired on bank %0d, model bank %0d", next_integration, entry.bank,
                            model_bank[next_integration]));
          if (probe_bank == int'(entry.bank)) probe_bank = -1;
          jobs.push_back('{bank: entry.bank, integration: next_integration++, last_bin: entry.bin, issued: 0,
                           returned: 0});
        end
      end
    end

    // write start
    if (bank_write_start && !dsp_rst) begin
      if (start_expected.size() == 0) begin
        error($sformatf("bank_write_start for bank %0d with no first bin in flight", bank_write_start_bank));
      end else begin
        entry = start_expected.pop_front();
        if (bank_write_start_bank !== entry.bank)
          error($sformatf("bank_write_start names bank %0d, the integration uses bank %0d", bank_write_start_bank,
                          entry.bank));
        if (start_delay < 0) start_delay = cycle - entry.cycle;
        if (cycle - entry.cycle != start_delay)
          error($sformatf("bank_write_start %0d cycles after the first bin, earlier %0d", cycle - entry.cycle,
                          start_delay));
        foreach (jobs[i])
          if (jobs[i].bank == entry.bank)
            error($sformatf("bank_write_start on bank %0d while it is read out (vectors too short)", entry.bank));
        if (probe_bank == int'(entry.bank) && probe_start < 0) probe_start = cycle;
      end
    end

    // read data
    if (read_valid && !dsp_rst) begin
      if (outstanding.size() == 0) begin
        error("read_valid with no read outstanding");
      end else begin
        read = outstanding.pop_front();
        if (read_latency < 0) read_latency = cycle - read.cycle;
        if (cycle - read.cycle != read_latency)
          error($sformatf("read latency %0d, earlier %0d", cycle - read.cycle, read_latency));
        if (read.probe && probe_start >= 0) check_probe(read);
        if (read.probe) begin
          // A readout drops every read still outstanding at bank_write_start,
          // so only data returned up to the pulse must be the finished sums.
          if (probe_start < 0 || cycle <= probe_start) begin
            if (read_data !== read.value)
              error($sformatf("bank %0d spectrum %0d bin %0d: new data returned in cycle %0d, bank_write_start %0s",
                              read.bank, read.spectrum, read.bin, cycle,
                              probe_start < 0 ? "not yet seen" : $sformatf("in cycle %0d", probe_start)));
            probes_checked++;
          end else if (read_data !== read.value) begin
            if (!probe_saw_write) write_starts_probed++;
            probe_saw_write = 1'b1;
            if (probe_start - read.cycle > write_margin) write_margin = probe_start - read.cycle;
          end
        end else begin
          if (read_data !== read.value)
            error($sformatf("%s bank %0d spectrum %0d bin %0d: %0d, %s %0d", read.job < 0 ? "read-back" : "integration",
                            read.bank, read.spectrum, read.bin, $signed(read_data),
                            read.job < 0 ? "held" : "model", $signed(read.value)));
          words_checked++;
          copy[read.bank][read.spectrum * BINS + read.bin] = read.value;
          if (jobs.size() > 0) begin
            jobs[0].returned++;
            if (jobs[0].returned == WORDS + 8 || (jobs[0].integration < 0 && jobs[0].returned == WORDS)) begin
              if (jobs[0].integration >= 0) integrations_checked++;
              else copy_checks++;
              copy_known[jobs[0].bank] = 1'b1;
              probe_bank     = int'(jobs[0].bank);
              probe_bin      = next_first_bin(jobs[0].bank);
              probe_start    = -1;
              probe_spectrum = 0;
              probe_saw_write = 1'b0;
              probe_new_seen  = 1'b0;
              void'(jobs.pop_front());
            end
          end
        end
      end
    end
  endtask

  task automatic probe_read();
    read_en       = 1'b1;
    read_bank     = 1'(probe_bank);
    read_spectrum = 3'(probe_spectrum);
    read_bin      = BIN_W'(probe_bin);
    outstanding.push_back('{value: copy[probe_bank][probe_spectrum * BINS + probe_bin], cycle: cycle,
                            bank: 1'(probe_bank), spectrum: probe_spectrum, bin: probe_bin, probe: 1'b1, job: -1});
    probe_spectrum = (probe_spectrum + 1) % SPECTRA;
  endtask

  // Read port for this cycle: the oldest readout job, else a probe of the last read bank. From
  // bank_write_start on the probe goes first for PROBE_SPAN cycles, so that a read is presented in
  // every cycle around the first write although the next readout starts with it.
  task automatic drive_read();
    int spectrum;
    int bin;
    int words;
    read_en = 1'b0;
    read_bin = BIN_W'($urandom);
    read_spectrum = 3'($urandom);
    if (probe_bank >= 0 && probe_start >= 0 && cycle <= probe_start + PROBE_SPAN) begin
      probe_read();
    end else if (jobs.size() > 0 && jobs[0].issued < (jobs[0].integration < 0 ? WORDS : WORDS + 8)) begin
      if (jobs[0].integration >= 0 && jobs[0].issued < 8) begin
        spectrum = jobs[0].issued;
        bin      = jobs[0].last_bin;
      end else begin
        words    = jobs[0].issued - (jobs[0].integration >= 0 ? 8 : 0);
        spectrum = words / BINS;
        bin      = words % BINS;
      end
      read_en       = 1'b1;
      read_bank     = jobs[0].bank;
      read_spectrum = 3'(spectrum);
      read_bin      = BIN_W'(bin);
      outstanding.push_back('{value: job_value(jobs[0], spectrum, bin), cycle: cycle, bank: jobs[0].bank,
                              spectrum: spectrum, bin: bin, probe: 1'b0, job: jobs[0].integration});
      jobs[0].issued++;
    end else if (jobs.size() == 0 && probe_bank >= 0 && (probe_start < 0 || cycle <= probe_start + 16)) begin
      probe_read();
    end
  endtask

  task automatic drive(line_t line);
    bin_tag_t tag;
    if (line.rst && !dsp_rst) resets++;
    dsp_rst = line.rst;
    in_valid = line.valid;
    in_tag = bin_tag_t'(line.tag);
    {in_usb_a_re, in_usb_a_im, in_usb_b_re, in_usb_b_im, in_lsb_a_re, in_lsb_a_im, in_lsb_b_re, in_lsb_b_im} =
      line.parts;
    tag = in_tag;

    if (dsp_rst) begin
      retire_expected.delete();
      start_expected.delete();
      outstanding.delete();
      jobs.delete();
      probe_bank = -1;
      read_en = 1'b0;
      return;
    end
    if (in_valid && tag.first && tag.sof) start_expected.push_back('{cycle: cycle, bank: tag.acc_bank, bin: int'(tag.bin)});
    if (in_valid && tag.last && tag.eof) retire_expected.push_back('{cycle: cycle, bank: tag.acc_bank, bin: int'(tag.bin)});
    if (in_valid && tag.sof) frames_in++;
    drive_read();
  endtask

  task automatic step(line_t line);
    @(negedge dsp_clk);
    cycle++;
    observe();
    drive(line);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    string lines_path;
    string sums_path;
    line_t idle;
    int    block_start;
    int    block_end;
    int    repeat_count;

    if (!$value$plusargs("program=%s", lines_path)) $fatal(1, "missing +program=FILE");
    if (!$value$plusargs("sums=%s", sums_path)) $fatal(1, "missing +sums=FILE");
    load_lines(lines_path);
    load_sums(sums_path);

    while (line_index < lines.size()) begin
      case (lines[line_index].kind)
        "d": begin
          line_index++;
          step(lines[line_index - 1]);
        end
        "q": begin
          if (!copy_known[lines[line_index].count]) $fatal(1, "read-back of a bank never read");
          jobs.push_back('{bank: 1'(lines[line_index].count), integration: -1, last_bin: 0, issued: 0,
                           returned: 0});
          line_index++;
        end
        "x": begin
          repeat_count = lines[line_index].count;
          block_start  = line_index + 1;
          block_end    = block_start;
          while (lines[block_end].kind != "e") block_end++;
          for (int r = 0; r < repeat_count; r++)
            for (int i = block_start; i < block_end; i++) begin
              line_index = i + 1;
              step(lines[i]);
            end
          line_index = block_end + 1;
        end
        default: $fatal(1, "unexpected lines line");
      endcase
    end

    idle = '0;
    idle.kind = "d";
    for (int i = 0; i < WORDS + 64 && (jobs.size() > 0 || outstanding.size() > 0); i++) step(idle);
    probe_bank = -1;
    repeat (16) step(idle);

    if (next_integration != model_bank.size())
      error($sformatf("%0d integrations retired, the model has %0d", next_integration, model_bank.size()));
    if (integrations_checked != model_bank.size())
      error($sformatf("%0d integrations read back in full, the model has %0d", integrations_checked, model_bank.size()));
    if (retire_expected.size() != 0 || start_expected.size() != 0)
      error("an integration started or ended without its bank_write_start or bank_retired");
    if (!$test$plusargs("long")) begin
      if (resets < 1) error("the vectors hold no reset in mid-traffic");
      if (write_starts_probed < 1) error("no probe saw the first write of an integration");
      for (int offset = -4; offset <= 6; offset++)
        if (probe_offsets[offset + PROBE_SPAN] == 0)
          error($sformatf("no probe read presented %0d cycles from bank_write_start", offset));
    end

    if (errors != 0) begin
      $display("FAIL science_correlator LOG2_BINS=%0d: %0d errors", LOG2_BINS, errors);
      $fatal(1, "science_correlator testbench failed");
    end
    $display("PASS science_correlator LOG2_BINS=%0d: %0d integrations (%0d frames) read back bit exact, %0d sums, %0d bank read-backs after reset, %0d resets, %0d probes up to bank_write_start (%0s); retire %0d and write start %0d cycles after their bins, read latency %0d",
             LOG2_BINS, integrations_checked, frames_in, words_checked, copy_checks, resets, probes_checked,
             write_starts_probed == 0 ? "no first write probed" :
             $sformatf("%0d saw the first write, issued up to %0d cycles before the pulse", write_starts_probed,
                       write_margin),
             retire_delay, start_delay, read_latency);
    $finish;
  end

endmodule
