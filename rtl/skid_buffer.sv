// Two-entry skid buffer at the record input, with a registered ready.
module skid_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  output logic        empty
);

  logic        input_valid;
  (* keep *) logic [63:0] offered_data;
  logic [63:0] input_data;
  logic [63:0] entry_data [2];
  logic        head;
  logic [1:0]  count;

  logic        pop;
  logic        pop_entry;
  logic        push;
  logic        tail;
  logic [1:0]  count_next;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= in_valid & in_ready;
    end
  end

  // The record pins may change every cycle while in_valid is low. They reach the input register only
  // with in_valid, so its data pins and the hold buffers in front of them stay still between records.
  assign offered_data = in_data & {64{in_valid}};

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      input_data <= offered_data;
    end
  end

  // OUTPUT
  assign out_valid = (count != 2'd0) || input_valid;
  assign out_data = (count != 2'd0) ? entry_data[head] : input_data;
  assign pop = out_valid & out_ready;

  // The input register is passed on directly while no entry is held and is stored otherwise.
  assign pop_entry = pop && (count != 2'd0);
  assign push = input_valid && !(pop && (count == 2'd0));
  assign tail = head ^ count[0];
  assign count_next = count + {1'b0, push} - {1'b0, pop_entry};

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[tail] <= input_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      count <= 2'd0;
    end
    else begin
      head <= head ^ pop_entry;
      count <= count_next;
    end
  end

  // READY
  // Ready is decided before the record at the pins is seen. It is raised only if the entries held
  // after this edge, a record arriving now and one more would all fit in the two entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end
    else begin
      in_ready <= ({1'b0, count_next} + {2'b00, in_ready}) <= 3'd1;
    end
  end

  assign empty = (count == 2'd0) && !input_valid;

  // NO OVERFLOW
  entries_never_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(count == 2'd2 && push && !pop_entry));

endmodule
