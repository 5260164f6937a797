bind sram_512x64 free_cycle_check free_cycle (.*);
bind sram_256x32 free_cycle_check free_cycle (.*);
