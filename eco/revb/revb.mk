# revision B: revision A's sources with the patches of eco/revb, under build/revb
.PHONY: revb

revb:
	eco/revb/apply.sh
