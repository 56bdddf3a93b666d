// ----------------------------------------------------------------------------
// rdoq_tb.f  File list of the top-level testbench
// ----------------------------------------------------------------------------
// Design modules and SRAM models are found by name, one module per file
-y rtl
-y tb/models
+libext+.v
tb/rdoq_tb.sv
