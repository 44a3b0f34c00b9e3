`timescale 1ns/1ps

module sp_wrapper_tb;

  logic clk = 1'b0;

  always #4.237 clk = ~clk;

  logic        rst_n = 1'b1;
  logic        read_enable = 1'b0;
  logic [8:0]  read_address = '0;
  logic [31:0] read_data;
  logic        write_enable = 1'b0;
  logic [8:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic        write_wait;
  logic        pending_valid;
  logic [8:0]  pending_address;
  logic [31:0] pending_data;

  // pending entry of one macro, loaded as line_memory loads it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_wait;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_address <= '0;
      pending_data <= '0;
    end else if (write_wait) begin
      pending_address <= write_address;
      pending_data <= write_data;
    end
  end

  tbc_sram_1p dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .pending_write   (pending_valid),
    .pending_address (pending_address),
    .pending_data    (pending_data),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_wait      (write_wait),
    .bist_en         (1'b0),
    .bist_enable     (1'b0),
    .bist_write      (1'b0),
    .bist_read       (1'b0),
    .bist_address    (9'd0),
    .bist_data       (32'd0)
  );

  // reference model: the macro's words, the pending entry, A_DOUT and the read register
  logic [31:0] model_memory [512];
  logic        model_pending_valid = 1'b0;
  logic [8:0]  model_pending_address;
  logic [31:0] model_pending_data;
  logic [31:0] model_dout;
  logic [31:0] model_read_data;
  logic [8:0]  model_dout_address = '0;
  int          model_dout_edge = -1;
  logic [8:0]  model_read_address = '0;
  int          model_read_edge = -1;

  int errors = 0;
  int check_errors [string];
  int edge_count = 0;
  int reads = 0;
  int writes = 0;
  int deferred = 0;
  int collisions = 0;
  int overruns = 0;
  int pending_reads = 0;
  int resets = 0;
  int dropped = 0;

  // the last write that the macro's pins showed, taken before its edge
  int          macro_write_edge = -1;
  logic [8:0]  macro_write_address;
  logic [31:0] macro_write_data;

  localparam int POOL = 12;
  logic [8:0] pool [POOL] = '{9'h000, 9'h001, 9'h002, 9'h0ff, 9'h100, 9'h1fe, 9'h1ff, 9'h055, 9'h0aa, 9'h123, 9'h15a, 9'h0c3};

  function automatic void fail(string check, string message);
    errors++;
    if (check_errors.exists(check)) begin
      check_errors[check]++;
    end else begin
      check_errors[check] = 1;
    end
    if (errors <= 20) begin
      $display("edge %0d: %s", edge_count, message);
    end
  endfunction

  // one request at the next clk edge, checked at the macro's pins before the edge and against the model after it
  task automatic request(input logic read, input logic [8:0] read_at, input logic write, input logic [8:0] write_at,
                         input logic [31:0] word);
    logic        waiting;
    logic [8:0]  waiting_address;
    logic [31:0] waiting_data;
    logic        port_enable;
    logic        port_write;
    logic [8:0]  port_address;
    logic [31:0] port_data;

    @(negedge clk);
    read_enable = read;
    read_address = read_at;
    write_enable = write;
    write_address = write_at;
    write_data = word;
    edge_count++;
    #1;

    waiting = model_pending_valid;
    waiting_address = model_pending_address;
    waiting_data = model_pending_data;
    port_enable = read || waiting || write;
    port_write = !read && (waiting || write);
    port_address = read ? read_at : (waiting ? waiting_address : write_at);
    port_data = waiting ? waiting_data : word;

    if (write_wait !== (write && (read || waiting))) begin
      fail("write_wait", $sformatf("write_wait is %b with read %b, waiting %b, write %b", write_wait, read, waiting, write));
    end
    if (dut.u_macro.A_MEN !== port_enable || dut.u_macro.A_REN !== read || dut.u_macro.A_WEN !== port_write) begin
      fail("macro pins", $sformatf("macro pins MEN %b REN %b WEN %b, the model gives %b %b %b", dut.u_macro.A_MEN, dut.u_macro.A_REN,
                     dut.u_macro.A_WEN, port_enable, read, port_write));
    end
    if (port_enable && dut.u_macro.A_ADDR !== port_address) begin
      fail("macro pins", $sformatf("macro address %03h, the model gives %03h", dut.u_macro.A_ADDR, port_address));
    end
    if (port_write && dut.u_macro.A_DIN !== port_data) begin
      fail("macro pins", $sformatf("macro write data %h, the model gives %h", dut.u_macro.A_DIN, port_data));
    end
    if (dut.u_macro.A_MEN === 1'b1 && dut.u_macro.A_WEN === 1'b1) begin
      macro_write_edge = edge_count;
      macro_write_address = dut.u_macro.A_ADDR;
      macro_write_data = dut.u_macro.A_DIN;
    end

    reads += read;
    writes += write;
    deferred += write && (read || waiting);
    collisions += read && write && read_at == write_at;
    overruns += waiting && write;
    pending_reads += waiting && read;

    @(posedge clk);
    model_read_data = model_dout;
    model_read_address = model_dout_address;
    model_read_edge = model_dout_edge;
    if (read) begin
      model_dout = model_memory[read_at];
      model_dout_address = read_at;
      model_dout_edge = edge_count;
    end else if (port_write) begin
      model_memory[port_address] = port_data;
    end
    model_pending_valid = write && (read || waiting);
    if (model_pending_valid) begin
      model_pending_address = write_at;
      model_pending_data = word;
    end
    #1;

    if (read_data !== model_read_data && model_read_edge < 0) begin
      fail("read data", $sformatf("read_data %h before the first read, the model gives A_DOUT's power-up value %h", read_data,
                     model_read_data));
    end else if (read_data !== model_read_data) begin
      fail("read data", $sformatf("read_data %h, the model gives %h (read of address %03h at edge %0d)", read_data, model_read_data,
                     model_read_address, model_read_edge));
    end
    for (int address = 0; address < 512; address++) begin
      if (dut.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] !== model_memory[address]) begin
        fail("macro words", $sformatf("macro word %03h is %h, the model gives %h", address,
                       dut.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address], model_memory[address]));
      end
    end
  endtask

  task automatic idle(input int edges = 1);
    repeat (edges) begin
      request(1'b0, '0, 1'b0, '0, '0);
    end
  endtask

  task automatic preload();
    for (int index = 0; index < POOL; index++) begin
      request(1'b0, '0, 1'b1, pool[index], $urandom());
    end
  endtask

  // rst_n low for a few edges from just after an edge, released just after an edge
  task automatic reset_wrapper(input int edges);
    #1;
    rst_n = 1'b0;
    model_pending_valid = 1'b0;
    resets++;
    #1;
    if (pending_valid !== 1'b0) begin
      fail("reset", "the pending entry holds its write through the reset");
    end
    idle(edges);
    #1;
    rst_n = 1'b1;
  endtask

  // a read and a write of one address at edge E: the read returns the old word and the macro takes the
  // write at E + 1; with read_back the address is read again at E + 2
  task automatic collide(input logic [8:0] address, input logic [31:0] word, input bit read_back);
    logic [31:0] old_word;
    int read_edge;

    old_word = model_memory[address];
    request(1'b1, address, 1'b1, address, word);
    read_edge = edge_count;
    if (macro_write_edge == read_edge) begin
      fail("collision", $sformatf("collision at address %03h: the macro was written at the read's edge %0d", address, read_edge));
    end
    if (pending_valid !== 1'b1 || pending_address !== address || pending_data !== word) begin
      fail("collision", $sformatf("collision at address %03h: the write does not wait in the entry", address));
    end

    idle();
    if (read_data === word && word !== old_word) begin
      fail("collision", $sformatf("collision at address %03h: the read returned the new word %h", address, word));
    end else if (read_data !== old_word) begin
      fail("collision", $sformatf("collision at address %03h: the read returned %h, not the old word %h", address, read_data, old_word));
    end
    if (macro_write_edge != read_edge + 1 || macro_write_address !== address || macro_write_data !== word) begin
      fail("collision", $sformatf("collision at address %03h: the write was not made at the edge after the read (edge %0d)", address,
                     read_edge + 1));
    end
    $display("collision at address %03h: read at edge %0d returned %h (old word %h), macro written with %h at edge %0d",
             address, read_edge, read_data, old_word, macro_write_data, macro_write_edge);

    if (read_back) begin
      request(1'b1, address, 1'b0, '0, '0);
      idle();
      if (read_data !== word) begin
        fail("collision", $sformatf("read of address %03h after the collision returned %h, not the new word %h", address, read_data,
                       word));
      end
    end
  endtask

  // traffic of random reads and writes on the pool of addresses
  // Nothing of the macro is requested while its write waits, as the access pattern keeps it. Same-address
  // collisions are allowed only with allow_collisions. Four times a reset falls while a write waits, and the
  // first edge after it reads that address.
  task automatic random_traffic(input int edges, input bit allow_collisions);
    logic       read;
    logic       write;
    int         read_index;
    int         write_index;
    logic [8:0] address;
    logic [8:0] other;
    logic [31:0] old_word;

    for (int count = 0; count < edges; count++) begin
      if (edges >= 8 && count % (edges / 4) == edges / 8) begin
        if (pending_valid) begin
          idle();
        end
        read_index = $urandom_range(POOL - 1);
        write_index = (read_index + 1 + $urandom_range(POOL - 2)) % POOL;
        address = pool[write_index];
        other = pool[read_index];
        old_word = model_memory[address];
        request(1'b1, other, 1'b1, address, $urandom());
        reset_wrapper(2);
        dropped++;
        request(1'b1, address, 1'b1, other, $urandom());
        idle();
        if (read_data !== old_word) begin
          fail("reset", $sformatf("the write of address %03h dropped by the reset reached the macro", address));
        end
      end else if (pending_valid) begin
        idle();
      end else begin
        read = $urandom_range(99) < 45;
        write = $urandom_range(99) < 45;
        read_index = $urandom_range(POOL - 1);
        write_index = $urandom_range(POOL - 1);
        if (read && write && read_index == write_index && !allow_collisions) begin
          write_index = (write_index + 1) % POOL;
        end
        request(read, pool[read_index], write, pool[write_index], $urandom());
      end
    end
    idle(2);
  endtask

  string test;
  int    seed;
  int    edges;
  logic [31:0] old_word;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("edges=%d", edges)) begin
      edges = 4000;
    end
    void'($urandom(seed));

    // power-up state
    // Neither the macro nor the read register has a reset, and A_DOUT changes only at a read, so the model
    // starts from the macro's own words and A_DOUT. They are unknown in a four-state run and 0 or random in a
    // two-state one, and read_data must hold A_DOUT's value through resets, writes and idle edges until the
    // first read.
    model_dout = dut.u_macro.A_DOUT;
    model_read_data = model_dout;
    for (int address = 0; address < 512; address++) begin
      model_memory[address] = dut.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    end

    // first reset, which arms the wrapper's assertions
    #2;
    rst_n = 1'b0;
    idle(3);
    #1;
    rst_n = 1'b1;
    if (dut.reset_seen !== 1'b1) begin
      fail("reset", "reset_seen is low after the reset, so the wrapper's assertions are off");
    end

    preload();
    idle();

    case (test)
      "collision": begin
        collide(9'h000, 32'h1234_5678, 1'b1);
        collide(9'h1ff, 32'hdead_beef, 1'b0);
        collide(9'h1ff, 32'h0bad_cafe, 1'b1);
        idle(3);
        reset_wrapper(2);
        collide(9'h0aa, 32'h5555_aaaa, 1'b1);
      end

      "random": begin
        random_traffic(edges, 1'b0);
      end

      "random_collisions": begin
        random_traffic(edges, 1'b1);
      end

      // a new write while the macro's write waits: the waiting write is made and the new one waits
      "overrun": begin
        request(1'b1, 9'h055, 1'b1, 9'h100, 32'h0101_0101);
        request(1'b0, '0, 1'b1, 9'h123, 32'h0202_0202);
        idle();
        if (dut.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[9'h100] !== 32'h0101_0101
            || dut.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[9'h123] !== 32'h0202_0202) begin
          fail("overrun", "overrun: the two writes are not both in the macro");
        end
        request(1'b1, 9'h123, 1'b0, '0, '0);
        idle();
        if (read_data !== 32'h0202_0202) begin
          fail("overrun", $sformatf("overrun: address 123 reads %h after the second write", read_data));
        end
      end

      // a read of the macro while its write waits: the read is made and the waiting write is lost
      "pending_read": begin
        old_word = model_memory[9'h100];
        request(1'b1, 9'h055, 1'b1, 9'h100, 32'h0303_0303);
        request(1'b1, 9'h0aa, 1'b0, '0, '0);
        idle();
        if (dut.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[9'h100] !== old_word) begin
          fail("pending read", "pending read: the waiting write was made although a read met it");
        end
        request(1'b1, 9'h100, 1'b0, '0, '0);
        idle();
        if (read_data !== old_word) begin
          fail("pending read", $sformatf("pending read: address 100 reads %h, not the word %h from before the lost write", read_data,
                         old_word));
        end
      end

      default: begin
        fail("test", $sformatf("unknown test %s", test));
      end
    endcase

    $display("%s: %0d edges, %0d reads, %0d writes, %0d deferred, %0d collisions, %0d resets, %0d writes dropped by a reset",
             test, edge_count, reads, writes, deferred, collisions, resets, dropped);
    $display("expected assertion failures: no_collision %0d pending_overrun %0d pending_read %0d", collisions, overruns,
             pending_reads);
    foreach (check_errors[check]) begin
      $display("%s: %0d errors", check, check_errors[check]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "watchdog");
  end

endmodule
