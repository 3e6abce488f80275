pin,late_estimate,late_extracted,difference
u_core/g_bank[0].g_way[0].u_data/u_macro/clk,97.8,77.9,-19.9
u_core/g_bank[0].g_way[1].u_data/u_macro/clk,98.1,77.9,-20.2
u_core/g_bank[0].g_way[2].u_data/u_macro/clk,113.5,93.9,-19.6
u_core/g_bank[0].g_way[3].u_data/u_macro/clk,113.5,93.2,-20.2
u_core/g_bank[1].g_way[0].u_data/u_macro/clk,84.4,79.1,-5.3
u_core/g_bank[1].g_way[1].u_data/u_macro/clk,84.5,78.8,-5.8
u_core/g_bank[1].g_way[2].u_data/u_macro/clk,83.1,74.8,-8.3
u_core/g_bank[1].g_way[3].u_data/u_macro/clk,78.3,70.1,-8.2
u_core/g_bank[2].g_way[0].u_data/u_macro/clk,52.4,50.1,-2.3
u_core/g_bank[2].g_way[1].u_data/u_macro/clk,45.9,39.9,-6.0
u_core/g_bank[2].g_way[2].u_data/u_macro/clk,44.3,40.1,-4.2
u_core/g_bank[2].g_way[3].u_data/u_macro/clk,44.3,39.8,-4.5
u_core/g_bank[3].g_way[0].u_data/u_macro/clk,88.8,81.2,-7.6
u_core/g_bank[3].g_way[1].u_data/u_macro/clk,90.0,82.2,-7.8
u_core/g_bank[3].g_way[2].u_data/u_macro/clk,61.0,46.8,-14.2
u_core/g_bank[3].g_way[3].u_data/u_macro/clk,94.2,87.9,-6.3
u_core/g_buffer[0].u_buffer/u_macro/rclk,105.8,83.4,-22.4
u_core/g_buffer[0].u_buffer/u_macro/wclk,105.7,84.4,-21.4
u_core/g_buffer[1].u_buffer/u_macro/rclk,51.1,39.0,-12.1
u_core/g_buffer[1].u_buffer/u_macro/wclk,51.1,39.7,-11.4
u_core/g_buffer[2].u_buffer/u_macro/rclk,84.6,65.7,-18.9
u_core/g_buffer[2].u_buffer/u_macro/wclk,84.5,66.3,-18.2
u_core/g_pipe[0].g_tag[0].u_tag/u_macro/rclk,79.1,76.2,-2.9
u_core/g_pipe[0].g_tag[0].u_tag/u_macro/wclk,79.0,75.2,-3.8
u_core/g_pipe[0].g_tag[1].u_tag/u_macro/rclk,73.1,68.6,-4.5
u_core/g_pipe[0].g_tag[1].u_tag/u_macro/wclk,73.2,67.6,-5.6
u_core/g_pipe[1].g_tag[0].u_tag/u_macro/rclk,79.0,76.0,-3.0
u_core/g_pipe[1].g_tag[0].u_tag/u_macro/wclk,78.9,75.0,-3.9
u_core/g_pipe[1].g_tag[1].u_tag/u_macro/rclk,63.0,59.3,-3.7
u_core/g_pipe[1].g_tag[1].u_tag/u_macro/wclk,63.1,58.3,-4.8
