module op_queue #(
  parameter int WIDTH = 14,
  parameter int ROWS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0]                    insert_valid,
  input  logic [3:0][WIDTH-1:0]         insert_data,
  input  logic [2:0]                    retire_count,
  output logic [3:0][WIDTH-1:0]         front,
  output logic [3:0]                    front_valid,
  output logic                          empty,
  output logic                          room,
  output logic [4*ROWS-1:0][WIDTH-1:0]  entries,
  output logic [4*ROWS-1:0]             occupied,
  output logic [4*ROWS-1:0]             staying
);

  // entries in four banks, so that the four inserts of a cycle land in four
  // different banks and no entry needs an input select
  localparam int DEPTH = 4 * ROWS;
  localparam int POSITION_BITS = $clog2(DEPTH);

  logic [POSITION_BITS-1:0] write_position;
  logic [POSITION_BITS-1:0] read_position;
  logic [POSITION_BITS:0]   level;
  logic [POSITION_BITS:0]   level_next;

  logic [3:0][1:0] rank;
  logic [2:0]      inserted;

  always_comb begin
    inserted = '0;
    for (int item = 0; item < 4; item++) begin
      rank[item] = inserted[1:0];
      inserted = inserted + {2'b00, insert_valid[item]};
    end
  end

  // bank selects and rows
  logic [3:0]                     bank_write;
  logic [3:0][POSITION_BITS-3:0]  bank_row;
  logic [3:0][WIDTH-1:0]          bank_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] wanted;
      wanted = 2'(bank) - write_position[1:0];
      bank_write[bank] = ({1'b0, wanted} < inserted);
      bank_row[bank] = write_position[POSITION_BITS-1:2] + (POSITION_BITS-2)'(2'(bank) < write_position[1:0]);
      bank_data[bank] = '0;
      for (int item = 0; item < 4; item++) begin
        if (insert_valid[item] && rank[item] == wanted) begin
          bank_data[bank] = insert_data[item];
        end
      end
    end
  end

  // storage
  logic [3:0][ROWS-1:0][WIDTH-1:0] entry;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic             entry_clock;
      logic [WIDTH-1:0] stored;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_write[bank] && bank_row[bank] == (POSITION_BITS-2)'(row)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= bank_data[bank];
      end

      assign entry[bank][row] = stored;
      assign entries[4 * row + bank] = stored;
    end
  end

  // occupied positions; staying leaves out the entries retired in the cycle
  logic [DEPTH-1:0] inserting;
  logic [DEPTH-1:0] retiring;

  always_comb begin
    inserting = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_write[bank]) begin
        inserting[{bank_row[bank], 2'(bank)}] = 1'b1;
      end
    end
    retiring = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (3'(lane) < retire_count) begin
        retiring[read_position + POSITION_BITS'(lane)] = 1'b1;
      end
    end
  end

  assign staying = occupied & ~retiring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= staying | inserting;
    end
  end

  // The four oldest entries lie in four banks, so each bank needs only a
  // row select and the lanes a rotation.
  logic [3:0][WIDTH-1:0] bank_front;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_front[bank] = entry[bank][read_position[POSITION_BITS-1:2] + (POSITION_BITS-2)'(2'(bank) < read_position[1:0])];
    end
    for (int lane = 0; lane < 4; lane++) begin
      front[lane] = bank_front[read_position[1:0] + 2'(lane)];
      front_valid[lane] = (level > (POSITION_BITS+1)'(lane));
    end
  end

  assign empty = (level == '0);
  assign level_next = level + (POSITION_BITS+1)'(inserted) - (POSITION_BITS+1)'(retire_count);

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_position <= '0;
      read_position <= '0;
      level <= '0;
      room <= 1'b0;
    end else begin
      write_position <= write_position + POSITION_BITS'(inserted);
      read_position <= read_position + POSITION_BITS'(retire_count);
      level <= level_next;
      room <= (level_next <= (POSITION_BITS+1)'(DEPTH - 4));
    end
  end

  queue_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    32'(level) + 32'(inserted) <= 32'(DEPTH) + 32'(retire_count));

  queue_no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    32'(retire_count) <= 32'(level));

  queue_head_occupied: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    empty ? occupied == '0 : occupied[read_position]);

  queue_insert_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(|(inserting & staying)));

endmodule
