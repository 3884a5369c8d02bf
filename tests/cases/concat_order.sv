// Four calls that step one state, taken as the operands of a concatenation.
module concat_order;

  class draws;
    int unsigned state = 0;

    function int unsigned next();
      state++;
      return state;
    endfunction

    function logic [127:0] frame();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  initial begin
    draws source = new();
    $display("frame %h", source.frame());
    $finish;
  end

endmodule
