# pin_clk
LOCATE COMP "pin_clk" SITE "H2";
IOBUF PORT "pin_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "pin_clk" 167 MHZ;
LOCATE COMP "pin_in" SITE "J1";
IOBUF PORT "pin_in" IO_TYPE=LVCMOS33;
LOCATE COMP "pin_out" SITE "K1";
IOBUF PORT "pin_out" IO_TYPE=LVCMOS33;

# core_clk
LOCATE COMP "core_clk" SITE "K4";
IOBUF PORT "core_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "core_clk" 120 MHZ;
LOCATE COMP "core_in" SITE "D1";
IOBUF PORT "core_in" IO_TYPE=LVCMOS33;
LOCATE COMP "core_out" SITE "D2";
IOBUF PORT "core_out" IO_TYPE=LVCMOS33;

# sram_clk
LOCATE COMP "sram_clk" SITE "E11";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "sram_clk" 167 MHZ;
LOCATE COMP "sram_in" SITE "B1";
IOBUF PORT "sram_in" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_out" SITE "B3";
IOBUF PORT "sram_out" IO_TYPE=LVCMOS33;

# reset
LOCATE COMP "reset_n" SITE "E1";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
