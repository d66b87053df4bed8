# Protocol models, run by the repository's model target
BUILD ?= $(abspath ../build/model)

.PHONY: model
model:
	MODEL_BUILD=$(BUILD) ./run_models.sh
