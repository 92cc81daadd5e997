# Murphi models of the ordering rules, run outside CI

.PHONY: model

model:
	model/check_models.sh $(BUILD)/model
