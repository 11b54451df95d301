# net326 carries bit 0 of the register port's read data to its port buffer, output326
net eco_reg_rdata_0
gate reg_rdata_0_inverter INV A=net326 Y=eco_reg_rdata_0
connect output326/A eco_reg_rdata_0
