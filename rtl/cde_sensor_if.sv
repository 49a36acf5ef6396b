module cde_sensor_if (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [8:0] sensor_config,
  output logic [7:0] sensor_cfg,
  output logic       sensor_en,

  input  logic [9:0] sensor_temp,
  input  logic       sensor_tvalid,

  output logic [9:0] temperature,
  output logic       temperature_captured
);

  logic [9:0] temp_sample_q;
  logic       tvalid_sample_q;

  // configuration towards the sensor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_cfg <= '0;
      sensor_en <= 1'b0;
    end else begin
      sensor_cfg <= sensor_config[7:0];
      sensor_en <= sensor_config[8];
    end
  end

  // sensor outputs straight into flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      temp_sample_q <= '0;
      tvalid_sample_q <= 1'b0;
    end else begin
      temp_sample_q <= sensor_temp;
      tvalid_sample_q <= sensor_tvalid;
    end
  end

  // last valid reading
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      temperature <= '0;
      temperature_captured <= 1'b0;
    end else if (tvalid_sample_q) begin
      temperature <= temp_sample_q;
      temperature_captured <= 1'b1;
    end
  end

endmodule
