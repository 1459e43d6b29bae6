# Sign-off settings that both parts of helenium_dpd share

# SRAMs

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets that follow from the specification, beside the locked ones

[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 8.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to the other"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer u_core_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["scan_shift"]
reason = "test_mode hands the pin to the core registers directly, and the tester holds it released during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage"]
reason = "core reset flag into the fabric domain (u_cdc_bridge.u_core_flag_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.fabric_running"]
reason = "fabric reset flag into the core domain (u_cdc_bridge.u_fabric_flag_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_toggle"]
reason = "request toggle into the core domain (u_cdc_bridge.u_request_sync), followed by two more stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.acknowledge_toggle"]
reason = "acknowledge toggle into the fabric domain (u_cdc_bridge.u_acknowledge_sync), followed by two more stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_level"]
reason = "interrupt level into the fabric domain (u_irq_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address", "u_ahb_slave.write", "u_ahb_slave.write_data"]
reason = "held by the slave from the request toggle until the acknowledge returns; the capture's SRAM address registers and each gain tap's table address register load the held address in every cycle without a read or write of their own, and an SRAM takes an address only with an enable that follows access_start, which follows from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.response_data", "u_cdc_bridge.response_error"]
reason = "held in the core domain until the acknowledge has crossed, and read by the slave only when the synchronized acknowledge changes"

# Ports

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike and takes a transfer on htrans[1], so bit 0 is never read"
