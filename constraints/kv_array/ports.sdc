# AXI4 read ports
set axi_inputs [get_ports -filter "direction == input" {axi0_* axi1_*}]
set axi_outputs [get_ports -filter "direction == output" {axi0_* axi1_*}]
set_input_delay {*}$core -max 370 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 370 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# descriptor and completion
set queue_inputs [get_ports -filter "direction == input" {desc_* cpl_*}]
set queue_outputs [get_ports -filter "direction == output" {desc_* cpl_*}]
set_input_delay {*}$core -max 330 $queue_inputs
set_input_delay {*}$core -min 0 $queue_inputs
set_output_delay {*}$core -max 330 $queue_outputs
set_output_delay {*}$core -min 0 $queue_outputs

# transmit stream
set_input_delay {*}$core -max 300 [get_ports tx_ready]
set_input_delay {*}$core -min 0 [get_ports tx_ready]
set_output_delay {*}$core -max 300 [get_ports -filter "direction == output" tx_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" tx_*]

# AXI4-Lite, counted from the edge at the csr_clk pin
set lite_inputs [get_ports -filter "direction == input" {csr_aw* csr_w* csr_b* csr_ar* csr_r*}]
set lite_outputs [get_ports -filter "direction == output" {csr_aw* csr_w* csr_b* csr_ar* csr_r*}]
set_input_delay -clock csr_clk -max 740 $lite_inputs
set_input_delay -clock csr_clk -min 0 $lite_inputs
set_output_delay -clock csr_clk -max 740 $lite_outputs
set_output_delay -clock csr_clk -min 0 $lite_outputs

# resets
set_input_delay -clock clk 0 [get_ports {rst_n lite_rst_n}]
# both resets are asynchronous at the pin and are released through two-stage synchronizers, so their paths are
# bounded to one core period and carry no hold check
set_max_delay -ignore_clock_latency 740.7 -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
