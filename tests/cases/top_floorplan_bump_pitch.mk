# expect: FAIL die: width 440.0 um is not on the 48 um bump grid
export BUMP_PITCH = 48
