tb/dcoh_tb_pkg.sv
tb/dcoh_ref_model.sv
tb/dcoh_acc_driver.sv
tb/dcoh_host_model.sv
tb/dcoh_mem_model.sv
tb/dcoh_axil_driver.sv
tb/dcoh_wsp_driver.sv
tb/dcoh_monitor.sv
tb/dcoh_protocol_checker.sv
tb/dcoh_slice_tests.sv
tb/dcoh_tb.sv
