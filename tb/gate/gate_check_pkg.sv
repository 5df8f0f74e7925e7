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

endpackage
