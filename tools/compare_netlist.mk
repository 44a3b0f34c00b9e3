# $(call simulate_gates_limited,ARGS,TOP,LOG,SECONDS) runs a bench on a netlist as simulate_gates does, on one
# thread, and stops it after SECONDS of wall time. It never fails itself: the wall time in seconds and the
# simulator's exit status (124 or 137 when it was stopped) go to LOG's stem with .time, for the judge.
define simulate_gates_limited
@mkdir -p $(dir $(3))
@rm -f $(basename $(3)).time
start=$$(date +%s); \
  timeout -k 30 $(4) poppy sim --timescale 1ns/1ps -nospecify --seed 1 --threads 1 --build-threads 1 \
  $(1) --top $(2) > $(3) 2>&1; status=$$?; \
  echo "$$(( $$(date +%s) - start )) $$status" > $(basename $(3)).time
endef
