# Rouen-CHE build

BUILD ?= build
LANES ?= 8
THREADS ?= 4

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all synth place signoff ci clean

all: place

include tools/tools.mk
include flow/stages.mk

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
