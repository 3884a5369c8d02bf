// A count of the entries that a loop skips with continue, read after the loop.
module continue_count;

  class counter;
    bit flags[$] = '{1, 1, 0, 1};

    function string name(bit flag);
      if (flag) return "y";
      return "n";
    endfunction

    function void count();
      string text;
      int    skipped;
      skipped = 0;
      foreach (flags[i]) begin
        if (!flags[i]) begin
          skipped++;
          continue;
        end
        text = {text, name(flags[i])};
      end
      $display("%s, %0d skipped", text, skipped);
    endfunction
  endclass

  initial begin
    counter source = new();
    source.count();
    $finish;
  end

endmodule
