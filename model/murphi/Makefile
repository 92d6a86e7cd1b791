# Protocol models

BUILD ?= ../../build/model
THREADS ?= 2

.PHONY: model
model:
	./run_models.sh $(BUILD) $(THREADS)
