RING_STOP_RTL = rtl/ring_pkg.sv \
                rtl/clock_gate.sv \
                $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/stop_*.sv))) \
                rtl/ring_stop.sv
