module line_writer (
  input  logic            clk,
  input  logic            write_clk,
  input  logic            rst_n,

  input  logic            rs_valid,
  input  logic [1:0]      rs_chan,
  input  logic            rs_first,
  input  logic [9:0]      rs_data,
  input  logic [3:0]      chan_locked,
  input  logic            bist_en,
  input  logic [3:0][9:0] line_phase,
  input  logic [3:0]      line_vswitch,
  input  logic [3:0]      mean_set,
  input  logic [3:0][2:0] header_ring,

  output logic [11:0]     write_enable,
  output logic [8:0]      write_address,
  output logic [29:0]     write_data,

  output logic [3:0][3:0] writer_line,
  output logic [3:0][2:0] writer_ring,
  output logic [3:0][7:0] writer_words,
  output logic [3:0][2:0] writer_complete,
  output logic [3:0][10:0] header_entry
);

  localparam logic [7:0] LAST_WORD = 8'd241;

  logic [3:0][1:0]  lane;
  logic [3:0][19:0] held;

  logic       accept;
  logic       open;
  logic [1:0] this_lane;
  logic [2:0] this_ring;
  logic [2:0] next_ring;
  logic [7:0] this_word;
  logic [1:0] macro;
  logic [3:0] write_macro;

  assign accept = rs_valid & ~bist_en;
  assign open = writer_words[rs_chan] <= LAST_WORD;
  assign this_lane = lane[rs_chan];
  assign this_ring = writer_ring[rs_chan];
  assign this_word = writer_words[rs_chan];
  assign next_ring = (this_ring == 3'd5) ? 3'd0 : this_ring + 3'd1;

  // ring index r: macro r mod 3, slot r div 3
  always_comb begin
    case (this_ring)
      3'd0, 3'd3: macro = 2'd0;
      3'd1, 3'd4: macro = 2'd1;
      default: macro = 2'd2;
    endcase
  end

  assign write_macro = 4'(rs_chan) * 4'd3 + 4'(macro);

  // line and word counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_line <= '0;
      writer_ring <= '0;
      writer_words <= {4{LAST_WORD + 8'd1}};
      lane <= '0;
      held <= '0;
    end else if (accept) begin
      if (rs_first) begin
        writer_line[rs_chan] <= writer_line[rs_chan] + 4'd1;
        writer_ring[rs_chan] <= next_ring;
        writer_words[rs_chan] <= '0;
        lane[rs_chan] <= 2'd1;
        held[rs_chan][9:0] <= rs_data;
      end else if (open) begin
        case (this_lane)
          2'd0: begin
            lane[rs_chan] <= 2'd1;
            held[rs_chan][9:0] <= rs_data;
          end
          2'd1: begin
            lane[rs_chan] <= 2'd2;
            held[rs_chan][19:10] <= rs_data;
          end
          default: begin
            lane[rs_chan] <= 2'd0;
            writer_words[rs_chan] <= this_word + 8'd1;
          end
        endcase
      end
    end
  end

  // phase and V-switch of each stored line, by ring index; the burst loop
  // has finished a line before its first sample reaches the writer
  logic [3:0][5:0][10:0] line_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_header <= '0;
    end else if (accept && rs_first) begin
      line_header[rs_chan][next_ring] <= {line_vswitch[rs_chan], line_phase[rs_chan]};
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      header_entry[c] = header_ring[c] <= 3'd5 ? line_header[c][header_ring[c]] : '0;
    end
  end

  // complete lines before W, each counted at the first sample of the next
  // line and only when it was stored after the burst loop's mean was set
  // A line stored earlier can lie 45 degrees from the lines after it, and as a comb line its chroma would
  // leak into Y.
  logic [3:0] finished;
  logic [3:0] at_mean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= '0;
      at_mean <= '0;
      writer_complete <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (!chan_locked[c]) begin
          finished[c] <= 1'b0;
          at_mean[c] <= 1'b0;
          writer_complete[c] <= '0;
        end else if (accept && rs_chan == 2'(c)) begin
          if (rs_first) begin
            finished[c] <= 1'b0;
            at_mean[c] <= mean_set[c];
            if (finished[c] && at_mean[c] && writer_complete[c] != 3'd7) begin
              writer_complete[c] <= writer_complete[c] + 3'd1;
            end
          end else if (open && this_lane == 2'd2 && this_word == LAST_WORD) begin
            finished[c] <= 1'b1;
          end
        end
      end
    end
  end

  // write request, one word at most a cycle
  // These registers feed port A directly and run on the macros' own branch of
  // the clk tree, so that scan puts them in the macros' group and the four
  // groups' chains stay within 10% of each other.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= '0;
      if (accept && !rs_first && open && this_lane == 2'd2) begin
        write_enable[write_macro] <= 1'b1;
        write_address <= {this_ring >= 3'd3, this_word};
        write_data <= {rs_data, held[rs_chan]};
      end
    end
  end

endmodule
