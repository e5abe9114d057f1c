# Bad constraints for the CI gates: the functional set plus an exception on a port that does not exist
source constraints/gemv_engine_func.sdc
set_false_path -from [get_ports w_strobe]
