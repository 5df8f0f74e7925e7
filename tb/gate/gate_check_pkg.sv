package gate_check_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // unknown bits of named outputs over a run
  class unknown_watch;
    string title;
    string names [$];
    int widths [string];
    int samples [string];
    int unknown_samples [string];
    int last_unknown [string];
    realtime first_unknown [string];

    function new(string title);
      this.title = title;
    endfunction

    function void sample(string name, logic [255:0] value, int width);
      int bits = 0;
      if (!widths.exists(name)) begin
        names.push_back(name);
        widths[name] = width;
        samples[name] = 0;
        unknown_samples[name] = 0;
      end
      for (int i = 0; i < width; i++) begin
        if ($isunknown(value[i])) begin
          bits++;
        end
      end
      samples[name]++;
      last_unknown[name] = bits;
      if (bits > 0) begin
        if (unknown_samples[name] == 0) begin
          first_unknown[name] = $realtime;
        end
        unknown_samples[name]++;
      end
    endfunction

    function int failing();
      int count = 0;
      foreach (names[i]) begin
        if (unknown_samples[names[i]] > 0) begin
          count++;
        end
      end
      return count;
    endfunction

    function void report_failures();
      foreach (names[i]) begin
        string name = names[i];
        if (unknown_samples[name] > 0) begin
          $error("%s output %s is unknown in %0d of %0d samples after reset, first at %0.3f ns",
                 title, name, unknown_samples[name], samples[name], first_unknown[name]);
        end
      end
    endfunction

    function void report_table();
      foreach (names[i]) begin
        string name = names[i];
        string padded = name;
        while (padded.len() < 20) begin
          padded = {padded, " "};
        end
        $display("  %s %4d bits, %4d unknown at the end, unknown in %0d of %0d samples",
                 padded, widths[name], last_unknown[name], unknown_samples[name], samples[name]);
      end
    endfunction
  endclass

  // outputs of one level, sampled by the reset test
  virtual class reset_outputs;
    unknown_watch control = new("control");
    unknown_watch data = new("data");

    pure virtual function void sample_core();
    pure virtual function void sample_data();

    // op_tag and op_row are zero after reset, so they count as control
    function void lane_control(string prefix, logic op_valid [3], logic [3:0] op_tag, logic [3:0] op_row,
                               logic wb_ready);
      foreach (op_valid[port]) begin
        control.sample($sformatf("%sop%0d_valid", prefix, port), op_valid[port], 1);
      end
      control.sample({prefix, "op_tag"}, op_tag, 4);
      control.sample({prefix, "op_row"}, op_row, 4);
      control.sample({prefix, "wb_ready"}, wb_ready, 1);
    endfunction

    function void lane_data(string prefix, logic [127:0] op_data [3], logic [15:0] op_parity [3]);
      foreach (op_data[port]) begin
        data.sample($sformatf("%sop%0d_data", prefix, port), op_data[port], 128);
        data.sample($sformatf("%sop%0d_parity", prefix, port), op_parity[port], 16);
      end
    endfunction

    function void report(int core_cycles, int ring_cycles);
      // ring bytes outside packets pass every node unchanged, so the idle ring is known by now
      if (data.last_unknown["ring_out"] > 0) begin
        $error("reset: ring_out has %0d unknown bits after %0d ring cycles of idle input",
               data.last_unknown["ring_out"], ring_cycles);
      end
      control.report_failures();
      $display("reset: control outputs");
      control.report_table();
      $display("reset: data outputs");
      data.report_table();
      $display("reset: %0d of %0d control outputs unknown after reset, %0d core and %0d ring cycles checked",
               control.failing(), control.names.size(), core_cycles, ring_cycles);
    endfunction
  endclass

endpackage
