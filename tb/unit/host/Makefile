all:
	bash run.sh verilator

icarus:
	bash run.sh icarus

# ctrl_clk at 67 MHz, seeds 1 and 2
ooc:
	bash ooc.sh 1
	bash ooc.sh 2

.PHONY: all icarus ooc
