MODEL_BUILD := build/model

.PHONY: model
model: $(MODEL_BUILD)/cvu
	timeout 300 $(MODEL_BUILD)/cvu

$(MODEL_BUILD)/cvu: model/cvu.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --output $(MODEL_BUILD)/cvu.c model/cvu.m
	cc -O2 -mcx16 -o $@ $(MODEL_BUILD)/cvu.c -lpthread
