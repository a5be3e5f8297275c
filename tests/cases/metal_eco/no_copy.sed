# Drop the copy of the bit-0 stage-4 load gate: its bucket loads stay on the old gate
/^move inst:_058645_ /d
