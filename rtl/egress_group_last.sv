module egress_group_last (
  input  logic       clk,
  input  logic       rst,

  input  logic [1:0] issue_valid,
  input  logic [1:0] issue_last,
  output logic       issue_room,

  input  logic [1:0] pop_count,
  output logic       one_ready,
  output logic       two_ready,
  output logic       odd,
  output logic       last_even,
  output logic       last_odd
);

  // set for the last group of each codeword, in issue order
  logic [63:0] last_flags;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [6:0]  entries;
  logic [6:0]  entries_pushed;
  logic [1:0]  push_count;
  logic [5:0]  second_index;

  assign push_count = {1'b0, issue_valid[0]} + {1'b0, issue_valid[1]};
  assign second_index = write_pointer[5:0] + 6'(issue_valid[0]);
  assign entries = write_pointer - read_pointer;
  assign entries_pushed = entries + 7'(push_count);

  always_ff @(posedge clk) begin
    if (issue_valid[0])
      last_flags[write_pointer[5:0]] <= issue_last[0];
    if (issue_valid[1])
      last_flags[second_index] <= issue_last[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      issue_room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(push_count);
      case (pop_count)
        2'd1: read_pointer <= read_pointer + 7'd1;
        2'd2: read_pointer <= read_pointer + 7'd2;
        default: ;
      endcase
      issue_room <= entries_pushed <= 7'd62;
    end
  end

  assign one_ready = entries != 7'd0;
  assign two_ready = entries > 7'd1;
  assign odd = read_pointer[0];
  assign last_even = last_flags[{read_pointer[5:1], 1'b0}];
  assign last_odd = last_flags[{read_pointer[5:1], 1'b1}];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (entries_pushed <= 7'd64)
        else $error("group-last fifo overflow");
      assert (7'(pop_count) <= entries)
        else $error("group-last fifo read while empty");
      assert (issue_room || issue_valid == 2'b00)
        else $error("group issued while the egress had no room");
    end
  end

endmodule
