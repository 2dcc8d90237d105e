BUILD ?= ../build/model
MODELS := command bankport
THREADS ?= 4

# the command model ends its inputs on its own, so a stuck state is a deadlock
RUMUR_FLAGS_command := --deadlock-detection stuck
RUMUR_FLAGS_bankport :=

.PHONY: all $(MODELS)

all: $(MODELS)

$(MODELS):
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) $(RUMUR_FLAGS_$@) $@.m -o $(BUILD)/$@.c
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	/usr/bin/time -f "$@: %e s, %M kB" timeout 300 $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -n 60 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep -h -A2 "State Space Explored" $(BUILD)/$@.log | tail -n 1
