# oscillator and bridge clock pins; nextpnr derives the pll outputs from the pll settings
FREQUENCY PORT "clk_osc" 25 MHZ;
FREQUENCY PORT "usb_clk" 100 MHZ;
