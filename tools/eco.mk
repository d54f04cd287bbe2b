# synthesis of the release 1.1 change, run in the patched copy of the sources
ECO_SYNTH_RUN = cd $(ECO_SRC) && $(SYNTH_EXE) --run-record $(PROJECT_ROOT)/$(ECO)/synth/run.json \
  $(PROJECT_ROOT)/$(SYNTH_SCRIPT) $(PROJECT_ROOT)/$(ECO)/synth $(SYNTH_THREADS)
