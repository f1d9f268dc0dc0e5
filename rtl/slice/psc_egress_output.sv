// Egress side of one port

module psc_egress_output
  import psc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reset_in_n,
  input  logic                         test_mode,
  input  logic                         clock_enable_force,

  input  logic                         head_valid,
  output logic                         release_head,
  input  logic                         release_valid,
  input  logic [DESCRIPTOR_BITS-1:0]   release_descriptor,
  output logic                         release_credit,

  output logic                         read_request_valid,
  output logic [PORT_BITS-1:0]         read_request_source,
  output logic [CELL_BITS-1:0]         read_request_head,
  output logic [LENGTH_BITS-1:0]       read_request_length,
  input  logic                         grant_done,

  input  logic                         deliver_valid,
  input  logic [BEAT_BITS-1:0]         deliver_data,
  input  logic [3:0]                   deliver_bytes,
  input  logic                         deliver_last,
  output logic                         deliver_credit_return,

  output logic [BEAT_BITS-1:0]         tdata,
  output logic [BEAT_BYTES-1:0]        tkeep,
  output logic                         tlast,
  output logic [USER_BITS-1:0]         tuser,
  output logic                         tvalid,
  input  logic                         tready,

  output logic                         length_mismatch
);

  localparam int FRAMES = 8;

  typedef struct packed {
    logic [CLASS_BITS-1:0]  class_id;
    logic [PORT_BITS-1:0]   source;
    logic [LENGTH_BITS-1:0] length;
  } frame_t;

  typedef struct packed {
    logic                 last;
    logic [3:0]           bytes;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  // Take a new frame while fewer than two are being read
  // TREADY arrives late, so the counts are stepped from registered values and the events only select.
  logic       done;
  logic [1:0] reading;
  logic [3:0] frames_held;
  logic [3:0] frames_held_plus;
  logic [3:0] frames_held_minus;
  logic       frame_sent;

  assign frames_held_plus = frames_held + 4'd1;
  assign frames_held_minus = frames_held - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      reading <= '0;
      frames_held <= '0;
      release_credit <= 1'b0;
    end
    else begin
      done <= grant_done;
      reading <= reading + 2'(release_head) - 2'(done);
      if (release_head & !frame_sent) begin
        frames_held <= frames_held_plus;
      end
      else if (!release_head & frame_sent) begin
        frames_held <= frames_held_minus;
      end
      release_credit <= release_head;
    end
  end

  assign release_head = head_valid & (reading < 2'd2) & (frames_held < 4'(FRAMES));

  // Request the released frame and keep its descriptor for TUSER and the length check
  frame_t              frame [FRAMES];
  logic [2:0]          frame_write;
  logic [2:0]          frame_load;
  logic [2:0]          frame_done;
  descriptor_t         released;

  assign released = release_descriptor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request_valid <= 1'b0;
      frame_write <= '0;
    end
    else begin
      read_request_valid <= release_valid;
      frame_write <= frame_write + 3'(release_valid);
    end
    if (release_valid) begin
      read_request_source <= released.source;
      read_request_head <= released.head;
      read_request_length <= released.length;
      frame[frame_write] <= '{class_id: released.class_id, source: released.source, length: released.length};
    end
  end

  // Output FIFO
  beat_t [OUTPUT_FIFO_DEPTH-1:0] fifo;
  logic [2:0] fifo_read;
  logic [2:0] fifo_write;
  logic [3:0] fifo_used;
  logic [3:0] fifo_used_plus;
  logic [3:0] fifo_used_minus;
  logic       fifo_push;
  logic       fifo_pop;
  logic       load;
  logic       loaded;
  beat_t      incoming;
  beat_t      next_beat;
  logic [OUTPUT_FIFO_DEPTH-1:0] fifo_clock;

  assign incoming = '{last: deliver_last, bytes: deliver_bytes, data: deliver_data};
  assign fifo_used_plus = fifo_used + 4'd1;
  assign fifo_used_minus = fifo_used - 4'd1;
  assign load = !tvalid | tready;
  assign fifo_pop = load & (fifo_used != '0);
  assign fifo_push = deliver_valid & !(load & (fifo_used == '0));
  assign loaded = load & ((fifo_used != '0) | deliver_valid);
  assign next_beat = (fifo_used != '0) ? fifo[fifo_read] : incoming;

  // Keep each entry a register of its own, because every entry has its own clock gate
  for (genvar index = 0; index < OUTPUT_FIFO_DEPTH; index++) begin : g_fifo
    logic  write_here;
    beat_t entry;

    assign write_here = fifo_push & (fifo_write == 3'(index));

    cell_icg u_icg (
      .clk         (clk),
      .enable      (write_here | clock_enable_force),
      .test_enable (test_mode),
      .gated_clk   (fifo_clock[index])
    );

    always_ff @(posedge fifo_clock[index]) begin
      if (write_here) begin
        entry <= incoming;
      end
    end

    assign fifo[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_used <= '0;
    end
    else begin
      fifo_read <= fifo_read + 3'(fifo_pop);
      fifo_write <= fifo_write + 3'(fifo_push);
      if (fifo_push & !fifo_pop) begin
        fifo_used <= fifo_used_plus;
      end
      else if (!fifo_push & fifo_pop) begin
        fifo_used <= fifo_used_minus;
      end
    end
  end

  // Output register
  logic       output_clock;
  logic [3:0] output_bytes;

  // The gate is also opened in reset, so that the synchronous reset reaches TLAST, TKEEP and TUSER.
  cell_icg u_output_icg (
    .clk         (clk),
    .enable      (loaded | !rst_n | clock_enable_force),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      tlast <= 1'b0;
      tkeep <= '0;
      tuser <= '0;
    end
    else if (loaded) begin
      tlast <= next_beat.last;
      for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
        tkeep[byte_index] <= 4'(byte_index) <= next_beat.bytes;
      end
      tuser <= {frame[frame_load].class_id, frame[frame_load].source};
    end
    if (loaded) begin
      tdata <= next_beat.data;
      output_bytes <= next_beat.bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      frame_load <= '0;
    end
    else begin
      if (load) begin
        tvalid <= loaded;
      end
      frame_load <= frame_load + 3'(loaded & next_beat.last);
    end
  end

  // Return a credit for every beat taken, and check the length of every frame sent
  logic                 taken;
  logic [LENGTH_BITS:0] bytes_sent;
  logic [LENGTH_BITS:0] bytes_total;
  frame_t               sent;

  assign taken = tvalid & tready;
  assign frame_sent = taken & tlast;
  assign sent = frame[frame_done];
  assign bytes_total = bytes_sent + (LENGTH_BITS+1)'(output_bytes) + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_credit_return <= 1'b0;
      length_mismatch <= 1'b0;
      bytes_sent <= '0;
      frame_done <= '0;
    end
    else begin
      deliver_credit_return <= taken;
      length_mismatch <= frame_sent & (sent.length != '0) & (bytes_total != (LENGTH_BITS+1)'(sent.length));
      if (taken) begin
        bytes_sent <= tlast ? '0 : bytes_total;
      end
      frame_done <= frame_done + 3'(frame_sent);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n & reset_in_n) begin
      assert (!(fifo_push & (fifo_used == 4'(OUTPUT_FIFO_DEPTH))))
        else $error("egress FIFO overrun");
    end
  end

endmodule
