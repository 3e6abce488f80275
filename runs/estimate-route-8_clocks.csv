pin,late_estimate,late_extracted,difference
u_core/g_bank[0].g_way[0].u_data/u_macro/clk,151.9,108.7,-43.2
u_core/g_bank[0].g_way[1].u_data/u_macro/clk,152.4,108.8,-43.7
u_core/g_bank[0].g_way[2].u_data/u_macro/clk,118.2,97.6,-20.7
u_core/g_bank[0].g_way[3].u_data/u_macro/clk,118.0,96.4,-21.6
u_core/g_bank[1].g_way[0].u_data/u_macro/clk,92.0,85.5,-6.5
u_core/g_bank[1].g_way[1].u_data/u_macro/clk,92.7,85.8,-6.9
u_core/g_bank[1].g_way[2].u_data/u_macro/clk,87.6,78.4,-9.2
u_core/g_bank[1].g_way[3].u_data/u_macro/clk,83.2,74.2,-9.0
u_core/g_bank[2].g_way[0].u_data/u_macro/clk,44.9,44.9,0.0
u_core/g_bank[2].g_way[1].u_data/u_macro/clk,45.7,46.2,0.5
u_core/g_bank[2].g_way[2].u_data/u_macro/clk,38.8,35.0,-3.8
u_core/g_bank[2].g_way[3].u_data/u_macro/clk,39.0,34.5,-4.4
u_core/g_bank[3].g_way[0].u_data/u_macro/clk,85.2,74.8,-10.4
u_core/g_bank[3].g_way[1].u_data/u_macro/clk,86.2,75.6,-10.6
u_core/g_bank[3].g_way[2].u_data/u_macro/clk,56.6,39.0,-17.7
u_core/g_bank[3].g_way[3].u_data/u_macro/clk,94.8,80.6,-14.2
u_core/g_buffer[0].u_buffer/u_macro/rclk,153.4,112.1,-41.3
u_core/g_buffer[0].u_buffer/u_macro/wclk,153.4,113.1,-40.3
u_core/g_buffer[1].u_buffer/u_macro/rclk,51.1,37.5,-13.6
u_core/g_buffer[1].u_buffer/u_macro/wclk,51.0,38.2,-12.8
u_core/g_buffer[2].u_buffer/u_macro/rclk,79.7,57.2,-22.5
u_core/g_buffer[2].u_buffer/u_macro/wclk,79.7,57.9,-21.8
u_core/g_pipe[0].g_tag[0].u_tag/u_macro/rclk,96.9,95.0,-2.0
u_core/g_pipe[0].g_tag[0].u_tag/u_macro/wclk,96.9,94.0,-2.9
u_core/g_pipe[0].g_tag[1].u_tag/u_macro/rclk,87.7,84.1,-3.6
u_core/g_pipe[0].g_tag[1].u_tag/u_macro/wclk,87.7,83.1,-4.7
u_core/g_pipe[1].g_tag[0].u_tag/u_macro/rclk,96.5,94.8,-1.7
u_core/g_pipe[1].g_tag[0].u_tag/u_macro/wclk,96.4,93.8,-2.6
u_core/g_pipe[1].g_tag[1].u_tag/u_macro/rclk,71.2,67.9,-3.3
u_core/g_pipe[1].g_tag[1].u_tag/u_macro/wclk,71.2,66.9,-4.4
