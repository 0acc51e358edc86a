# Liberty for the flow's sessions in shift
# The SEQ libraries' ICG cells carry their CLK to GCLK arc under 'when : "(ENA) + (!ENA * SE)"'. In shift scan_en is
# held at 1 by case analysis, and OpenSTA then drops the conditional arc: every register behind a clock gate is left
# without a clock, so the flow's shift sessions did not time hold into them, while the sign-off, which reads its
# own copies without the condition, does (run11: shift hold -23.5 ps at FF into u_reg_file.access_addr, unseen by
# the ECO stage). Before the libraries are read, each corner's SEQ libraries are replaced by copies without that
# condition, as the hand-off views do (flow/views.mk).
proc shift_liberty {folder} {
  file mkdir $folder
  foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    set files {}
    foreach lib $::env($key) {
      if {![string match *_SEQ_* [file tail $lib]]} {
        lappend files $lib
        continue
      }
      set copy [file join $folder [file tail $lib]]
      set in [open $lib]
      set out [open $copy.[pid] w]
      set removed 0
      set after_combinational 0
      while {[gets $in line] >= 0} {
        if {$after_combinational && [regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $line]} {
          set line ""
          incr removed
        }
        set after_combinational [regexp {^\s*timing_type : combinational} $line]
        puts $out $line
      }
      close $in
      close $out
      if {$removed == 0} {
        utl::error FLW 964 "no ICG arc condition in $lib"
      }
      file rename -force $copy.[pid] $copy
      utl::info FLW 965 "shift Liberty: $removed ICG arc conditions removed in [file tail $lib]"
      lappend files $copy
    }
    set ::env($key) $files
  }
}
