.image id=0x7e limit=0xFFFFFFFF name=unwritten_read
; r40 and INV are read before anything writes them
        MUL r20, r0, #R2
        ADD r21, r20, r40
        MULI r22, #INV_CORR
        MUL r0, r21, r22
        END
