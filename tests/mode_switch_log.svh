// Time and data folding for the mode-switch event logs

// The time goes through a variable, since Verilator rounds $realtime to the
// time unit when it stands in an expression
function automatic longint femtoseconds();
  realtime now;
  now = $realtime;
  return longint'(now * 1.0e6);
endfunction

function automatic logic [63:0] fold(input logic [511:0] data);
  logic [63:0] result;
  result = '0;
  for (int i = 0; i < 8; i++) result ^= data[64*i +: 64];
  return result;
endfunction
