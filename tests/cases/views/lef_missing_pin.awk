# Bad abstract: the pin of tap_tdo is left out
$1 == "PIN" && $2 == "tap_tdo" { skip = 1 }
!skip { print }
$1 == "END" && $2 == "tap_tdo" { skip = 0 }
