s/^\(  output logic  *\)holds_cell$/\1holds_cell,\n\1cell_seen/
s/^endmodule$/  assign cell_seen = holds_cell;\n\nendmodule/
