  // read clocks
  // The read clocks run at the phy_clk rate, each with a phase of its own.
  initial begin
    #0.2;
    forever #(PHY_HALF) rclk0 = !rclk0;
  end

  initial begin
    #0.35;
    forever #(PHY_HALF) rclk1 = !rclk1;
  end

  // control outputs
  int unknown_samples [string];
  int outputs = 0;
  int unknown_at_start = 0;
  bit checking = 1'b0;

  task automatic sample(string name, logic [127:0] value);
    if (!checking) begin
      outputs++;
      unknown_at_start += $isunknown(value);
    end else if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        $display("XCHECK unknown %s = %h at %0t", name, value, $time);
        unknown_samples[name] = 0;
      end
      unknown_samples[name]++;
    end
  endtask

  always @(negedge phy_clk) begin
    if (checking) begin
      sample_all();
    end
  end
