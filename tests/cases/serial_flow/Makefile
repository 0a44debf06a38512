# Stand-in for the flow's Makefile in make check-flow-serial (flow/flow.mk).
# Like the flow's do-route, do-finish and do-gds, do-steps calls make again
# with two goals that depend on one another only by their order: step-2
# reads the file that step-1 writes after a pause. Run side by side, step-2
# finds no file and fails.
SERIAL_OUT ?= .
STEPS_MAKE = @bash -c '$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SERIAL_OUT=$(SERIAL_OUT) $$@' --

.PHONY: do-steps step-1 step-2
do-steps:
	$(STEPS_MAKE) step-1 step-2

step-1:
	sleep 2
	echo written > $(SERIAL_OUT)/step-1.txt

step-2:
	test -s $(SERIAL_OUT)/step-1.txt
	echo "serial: step-2 ran after step-1" > $(SERIAL_OUT)/step-2.txt
