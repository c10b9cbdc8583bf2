module ulfe_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [14:0] in_i,
  input  logic [14:0] in_q,
  input  logic        in_first,
  input  logic [11:0] in_mask,
  output logic        out_valid,
  output logic [14:0] out_i,
  output logic [14:0] out_q,
  output logic        out_first,
  output logic        out_last
);

  logic         in_valid_r;
  logic [14:0]  in_i_r;
  logic [14:0]  in_q_r;
  logic         in_first_r;
  logic         in_last_r;
  logic [11:0]  in_mask_r;
  logic [11:0]  in_count;

  logic         s1_valid;
  logic [14:0]  s1_i;
  logic [14:0]  s1_q;
  logic         s1_first;
  logic         s1_last;
  logic [11:0]  s1_mask;

  logic         s2_valid;
  logic [14:0]  s2_i;
  logic [14:0]  s2_q;
  logic         s2_first;
  logic         s2_last;
  logic [11:1]  s2_mask;

  logic         s3_valid;
  logic [14:0]  s3_i;
  logic [14:0]  s3_q;
  logic         s3_first;
  logic         s3_last;
  logic [11:2]  s3_mask;

  logic         s4_valid;
  logic [14:0]  s4_i;
  logic [14:0]  s4_q;
  logic         s4_first;
  logic         s4_last;
  logic [11:3]  s4_mask;

  logic         s5_valid;
  logic [14:0]  s5_i;
  logic [14:0]  s5_q;
  logic         s5_first;
  logic         s5_last;
  logic [11:4]  s5_mask;

  logic         s6_valid;
  logic [14:0]  s6_i;
  logic [14:0]  s6_q;
  logic         s6_first;
  logic         s6_last;
  logic [11:5]  s6_mask;

  logic         s7_valid;
  logic [14:0]  s7_i;
  logic [14:0]  s7_q;
  logic         s7_first;
  logic         s7_last;
  logic [11:6]  s7_mask;

  logic         s8_valid;
  logic [14:0]  s8_i;
  logic [14:0]  s8_q;
  logic         s8_first;
  logic         s8_last;
  logic [11:7]  s8_mask;

  logic         s9_valid;
  logic [14:0]  s9_i;
  logic [14:0]  s9_q;
  logic         s9_first;
  logic         s9_last;
  logic [11:8]  s9_mask;

  logic         s10_valid;
  logic [14:0]  s10_i;
  logic [14:0]  s10_q;
  logic         s10_first;
  logic         s10_last;
  logic [11:9]  s10_mask;

  logic         s11_valid;
  logic [14:0]  s11_i;
  logic [14:0]  s11_q;
  logic         s11_first;
  logic         s11_last;
  logic [11:10] s11_mask;

  logic         t1_valid;
  logic [14:0]  t1_i;
  logic [14:0]  t1_q;
  logic         t1_first;
  logic         t1_last;

  logic         t2_valid;
  logic [14:0]  t2_i;
  logic [14:0]  t2_q;
  logic         t2_first;
  logic         t2_last;

  logic         t3_valid;
  logic [14:0]  t3_i;
  logic [14:0]  t3_q;
  logic         t3_first;
  logic         t3_last;

  logic         t4_valid;
  logic [14:0]  t4_i;
  logic [14:0]  t4_q;
  logic         t4_first;
  logic         t4_last;

  logic         t5_valid;
  logic [14:0]  t5_i;
  logic [14:0]  t5_q;
  logic         t5_first;
  logic         t5_last;

  logic         dl0_rd_request;
  logic         dl0_rd_urgent;
  logic [7:0]   dl0_rd_address;
  logic         dl0_wr_request;
  logic [7:0]   dl0_wr_address;
  logic [255:0] dl0_wr_data;
  logic [1:0]   dl0_grant;
  logic [1:0]   dl0_access;
  logic [7:0]   dl0_address;
  logic [255:0] dl0_rdata;

  logic [2:0]   dl1_rd_request;
  logic [2:0]   dl1_rd_urgent;
  logic [7:0]   dl1_rd_address [3];
  logic [2:0]   dl1_wr_request;
  logic [7:0]   dl1_wr_address [3];
  logic [255:0] dl1_wr_data [3];
  logic [5:0]   dl1_request;
  logic [5:0]   dl1_urgent;
  logic [5:0]   dl1_grant;
  logic [5:0]   dl1_access;
  logic [7:0]   dl1_address;
  logic [255:0] dl1_wdata;
  logic [255:0] dl1_rdata;

  // input register and frame count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_r <= 1'b0;
      in_count <= 12'd0;
    end else begin
      in_valid_r <= in_valid;
      if (in_valid) begin
        in_count <= in_first ? 12'd1 : in_count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_i_r <= in_i;
    in_q_r <= in_q;
    in_first_r <= in_first;
    in_last_r <= !in_first && &in_count;
    in_mask_r <= in_mask;
  end

  // reset_seen gates only the assertion below. Its initial value holds in simulation, where
  // registers and rst_n itself start at random. Synthesis drops it with the assertion.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  // a frame cut short at the input must not have reached the first stage's second half,
  // whose read starts at sample 2,040
  restart_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(in_valid && in_first && in_count >= 12'd2040));

  // stage 1, delay 2048
  ulfe_fft_sram_stage #(
    .STAGE (1),
    .WORDS (256),
    .BASE  (0)
  ) u_stage1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid_r),
    .in_i       (in_i_r),
    .in_q       (in_q_r),
    .in_first   (in_first_r),
    .in_last    (in_last_r),
    .in_mask    (in_mask_r),
    .out_valid  (s1_valid),
    .out_i      (s1_i),
    .out_q      (s1_q),
    .out_first  (s1_first),
    .out_last   (s1_last),
    .frame_mask (s1_mask),
    .rd_request (dl0_rd_request),
    .rd_urgent  (dl0_rd_urgent),
    .rd_address (dl0_rd_address),
    .rd_grant   (dl0_grant[0]),
    .wr_request (dl0_wr_request),
    .wr_address (dl0_wr_address),
    .wr_data    (dl0_wr_data),
    .wr_grant   (dl0_grant[1]),
    .mem_rdata  (dl0_rdata)
  );

  // 2048-sample delay
  ulfe_fft_arbiter #(
    .PORTS (2)
  ) u_dl0_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ({dl0_wr_request, dl0_rd_request}),
    .urgent  ({1'b0, dl0_rd_urgent}),
    .grant   (dl0_grant)
  );

  // the granted access takes place in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl0_access <= 2'b00;
    end else begin
      dl0_access <= dl0_grant;
    end
  end

  assign dl0_address = dl0_access[1] ? dl0_wr_address : dl0_rd_address;

  ulfe_sram_256x256 u_dl0 (
    .clk   (clk),
    .ce    (|dl0_access),
    .we    (dl0_access[1]),
    .addr  (dl0_address),
    .wdata (dl0_wr_data),
    .rdata (dl0_rdata)
  );

  // stage 2, delay 1024
  ulfe_fft_sram_stage #(
    .STAGE (2),
    .WORDS (128),
    .BASE  (0)
  ) u_stage2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (s1_valid),
    .in_i       (s1_i),
    .in_q       (s1_q),
    .in_first   (s1_first),
    .in_last    (s1_last),
    .in_mask    (s1_mask[11:1]),
    .out_valid  (s2_valid),
    .out_i      (s2_i),
    .out_q      (s2_q),
    .out_first  (s2_first),
    .out_last   (s2_last),
    .frame_mask (s2_mask),
    .rd_request (dl1_rd_request[0]),
    .rd_urgent  (dl1_rd_urgent[0]),
    .rd_address (dl1_rd_address[0]),
    .rd_grant   (dl1_grant[0]),
    .wr_request (dl1_wr_request[0]),
    .wr_address (dl1_wr_address[0]),
    .wr_data    (dl1_wr_data[0]),
    .wr_grant   (dl1_grant[1]),
    .mem_rdata  (dl1_rdata)
  );

  // twiddles after stage 2
  ulfe_fft_twiddle #(
    .PAIR (1)
  ) u_twiddle1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s2_valid),
    .in_i      (s2_i),
    .in_q      (s2_q),
    .in_first  (s2_first),
    .in_last   (s2_last),
    .out_valid (t1_valid),
    .out_i     (t1_i),
    .out_q     (t1_q),
    .out_first (t1_first),
    .out_last  (t1_last)
  );

  // stage 3, delay 512
  ulfe_fft_sram_stage #(
    .STAGE (3),
    .WORDS (64),
    .BASE  (128)
  ) u_stage3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (t1_valid),
    .in_i       (t1_i),
    .in_q       (t1_q),
    .in_first   (t1_first),
    .in_last    (t1_last),
    .in_mask    (s2_mask[11:2]),
    .out_valid  (s3_valid),
    .out_i      (s3_i),
    .out_q      (s3_q),
    .out_first  (s3_first),
    .out_last   (s3_last),
    .frame_mask (s3_mask),
    .rd_request (dl1_rd_request[1]),
    .rd_urgent  (dl1_rd_urgent[1]),
    .rd_address (dl1_rd_address[1]),
    .rd_grant   (dl1_grant[2]),
    .wr_request (dl1_wr_request[1]),
    .wr_address (dl1_wr_address[1]),
    .wr_data    (dl1_wr_data[1]),
    .wr_grant   (dl1_grant[3]),
    .mem_rdata  (dl1_rdata)
  );

  // stage 4, delay 256
  ulfe_fft_sram_stage #(
    .STAGE (4),
    .WORDS (32),
    .BASE  (192)
  ) u_stage4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (s3_valid),
    .in_i       (s3_i),
    .in_q       (s3_q),
    .in_first   (s3_first),
    .in_last    (s3_last),
    .in_mask    (s3_mask[11:3]),
    .out_valid  (s4_valid),
    .out_i      (s4_i),
    .out_q      (s4_q),
    .out_first  (s4_first),
    .out_last   (s4_last),
    .frame_mask (s4_mask),
    .rd_request (dl1_rd_request[2]),
    .rd_urgent  (dl1_rd_urgent[2]),
    .rd_address (dl1_rd_address[2]),
    .rd_grant   (dl1_grant[4]),
    .wr_request (dl1_wr_request[2]),
    .wr_address (dl1_wr_address[2]),
    .wr_data    (dl1_wr_data[2]),
    .wr_grant   (dl1_grant[5]),
    .mem_rdata  (dl1_rdata)
  );

  // twiddles after stage 4
  ulfe_fft_twiddle #(
    .PAIR (2)
  ) u_twiddle2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s4_valid),
    .in_i      (s4_i),
    .in_q      (s4_q),
    .in_first  (s4_first),
    .in_last   (s4_last),
    .out_valid (t2_valid),
    .out_i     (t2_i),
    .out_q     (t2_q),
    .out_first (t2_first),
    .out_last  (t2_last)
  );

  // 1024, 512 and 256-sample delays share one macro
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      dl1_request[2*n] = dl1_rd_request[n];
      dl1_request[2*n+1] = dl1_wr_request[n];
      dl1_urgent[2*n] = dl1_rd_urgent[n];
      dl1_urgent[2*n+1] = 1'b0;
    end
  end

  ulfe_fft_arbiter #(
    .PORTS (6)
  ) u_dl1_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (dl1_request),
    .urgent  (dl1_urgent),
    .grant   (dl1_grant)
  );

  // the granted access takes place in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl1_access <= 6'd0;
    end else begin
      dl1_access <= dl1_grant;
    end
  end

  always_comb begin
    dl1_address = 8'd0;
    dl1_wdata = 256'd0;
    for (int n = 0; n < 3; n++) begin
      dl1_address = dl1_address | (dl1_access[2*n] ? dl1_rd_address[n] : 8'd0);
      dl1_address = dl1_address | (dl1_access[2*n+1] ? dl1_wr_address[n] : 8'd0);
      dl1_wdata = dl1_wdata | (dl1_access[2*n+1] ? dl1_wr_data[n] : 256'd0);
    end
  end

  ulfe_sram_256x256 u_dl1 (
    .clk   (clk),
    .ce    (|dl1_access),
    .we    (dl1_access[1] || dl1_access[3] || dl1_access[5]),
    .addr  (dl1_address),
    .wdata (dl1_wdata),
    .rdata (dl1_rdata)
  );

  // stage 5, delay 128
  ulfe_fft_reg_stage #(
    .STAGE (5),
    .DEPTH (128)
  ) u_stage5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (t2_valid),
    .in_i       (t2_i),
    .in_q       (t2_q),
    .in_first   (t2_first),
    .in_last    (t2_last),
    .in_mask    (s4_mask[11:4]),
    .out_valid  (s5_valid),
    .out_i      (s5_i),
    .out_q      (s5_q),
    .out_first  (s5_first),
    .out_last   (s5_last),
    .frame_mask (s5_mask)
  );

  // stage 6, delay 64
  ulfe_fft_reg_stage #(
    .STAGE (6),
    .DEPTH (64)
  ) u_stage6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (s5_valid),
    .in_i       (s5_i),
    .in_q       (s5_q),
    .in_first   (s5_first),
    .in_last    (s5_last),
    .in_mask    (s5_mask[11:5]),
    .out_valid  (s6_valid),
    .out_i      (s6_i),
    .out_q      (s6_q),
    .out_first  (s6_first),
    .out_last   (s6_last),
    .frame_mask (s6_mask)
  );

  // twiddles after stage 6
  ulfe_fft_twiddle #(
    .PAIR (3)
  ) u_twiddle3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s6_valid),
    .in_i      (s6_i),
    .in_q      (s6_q),
    .in_first  (s6_first),
    .in_last   (s6_last),
    .out_valid (t3_valid),
    .out_i     (t3_i),
    .out_q     (t3_q),
    .out_first (t3_first),
    .out_last  (t3_last)
  );

  // stage 7, delay 32
  ulfe_fft_reg_stage #(
    .STAGE (7),
    .DEPTH (32)
  ) u_stage7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (t3_valid),
    .in_i       (t3_i),
    .in_q       (t3_q),
    .in_first   (t3_first),
    .in_last    (t3_last),
    .in_mask    (s6_mask[11:6]),
    .out_valid  (s7_valid),
    .out_i      (s7_i),
    .out_q      (s7_q),
    .out_first  (s7_first),
    .out_last   (s7_last),
    .frame_mask (s7_mask)
  );

  // stage 8, delay 16
  ulfe_fft_reg_stage #(
    .STAGE (8),
    .DEPTH (16)
  ) u_stage8 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (s7_valid),
    .in_i       (s7_i),
    .in_q       (s7_q),
    .in_first   (s7_first),
    .in_last    (s7_last),
    .in_mask    (s7_mask[11:7]),
    .out_valid  (s8_valid),
    .out_i      (s8_i),
    .out_q      (s8_q),
    .out_first  (s8_first),
    .out_last   (s8_last),
    .frame_mask (s8_mask)
  );

  // twiddles after stage 8
  ulfe_fft_twiddle #(
    .PAIR (4)
  ) u_twiddle4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s8_valid),
    .in_i      (s8_i),
    .in_q      (s8_q),
    .in_first  (s8_first),
    .in_last   (s8_last),
    .out_valid (t4_valid),
    .out_i     (t4_i),
    .out_q     (t4_q),
    .out_first (t4_first),
    .out_last  (t4_last)
  );

  // stage 9, delay 8
  ulfe_fft_reg_stage #(
    .STAGE (9),
    .DEPTH (8)
  ) u_stage9 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (t4_valid),
    .in_i       (t4_i),
    .in_q       (t4_q),
    .in_first   (t4_first),
    .in_last    (t4_last),
    .in_mask    (s8_mask[11:8]),
    .out_valid  (s9_valid),
    .out_i      (s9_i),
    .out_q      (s9_q),
    .out_first  (s9_first),
    .out_last   (s9_last),
    .frame_mask (s9_mask)
  );

  // stage 10, delay 4
  ulfe_fft_reg_stage #(
    .STAGE (10),
    .DEPTH (4)
  ) u_stage10 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (s9_valid),
    .in_i       (s9_i),
    .in_q       (s9_q),
    .in_first   (s9_first),
    .in_last    (s9_last),
    .in_mask    (s9_mask[11:9]),
    .out_valid  (s10_valid),
    .out_i      (s10_i),
    .out_q      (s10_q),
    .out_first  (s10_first),
    .out_last   (s10_last),
    .frame_mask (s10_mask)
  );

  // twiddles after stage 10
  ulfe_fft_twiddle #(
    .PAIR (5)
  ) u_twiddle5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s10_valid),
    .in_i      (s10_i),
    .in_q      (s10_q),
    .in_first  (s10_first),
    .in_last   (s10_last),
    .out_valid (t5_valid),
    .out_i     (t5_i),
    .out_q     (t5_q),
    .out_first (t5_first),
    .out_last  (t5_last)
  );

  // stage 11, delay 2
  ulfe_fft_reg_stage #(
    .STAGE (11),
    .DEPTH (2)
  ) u_stage11 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (t5_valid),
    .in_i       (t5_i),
    .in_q       (t5_q),
    .in_first   (t5_first),
    .in_last    (t5_last),
    .in_mask    (s10_mask[11:10]),
    .out_valid  (s11_valid),
    .out_i      (s11_i),
    .out_q      (s11_q),
    .out_first  (s11_first),
    .out_last   (s11_last),
    .frame_mask (s11_mask)
  );

  // stage 12, delay 1
  ulfe_fft_reg_stage #(
    .STAGE (12),
    .DEPTH (1)
  ) u_stage12 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (s11_valid),
    .in_i       (s11_i),
    .in_q       (s11_q),
    .in_first   (s11_first),
    .in_last    (s11_last),
    .in_mask    (s11_mask[11:11]),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_first  (out_first),
    .out_last   (out_last),
    .frame_mask ()
  );

endmodule
