.image id=0x52 limit=0xFFFFFFFF name=inject_timing_inv
; a flipped INV result fails the operand check of the MULI that reads it
        INV r0
        MULI r20, #INV_CORR
        ADD r0, r20, r1
        END
