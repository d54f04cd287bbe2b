# metal-only route of changed nets and its check, at four threads
ECO_THREADS := 4
ECO_ROUTE_RUN = $(PNR_EXE) -threads $(ECO_THREADS) -no_splash -exit
# synthesis of the release 1.4 change, run in the patched copy of the sources
ECO_SYNTH_RUN = cd $(ECO_SRC) && $(SYNTH_EXE) --run-record $(PROJECT_ROOT)/$(ECO)/synth/run.json \
  $(PROJECT_ROOT)/$(SYNTH_SCRIPT) $(PROJECT_ROOT)/$(ECO)/synth $(SYNTH_THREADS)
