# net activity of a simulation as SAIF: $(call SIM_ACTIVITY,FILE,SCOPE)
# The simulator writes a record for each net below the scope and none for library cells' pins.
SIM_ACTIVITY = --activity $(1) --activity-scope $(2)
