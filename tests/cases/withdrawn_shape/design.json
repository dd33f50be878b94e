{
  "top": "old_bank",
  "files": ["old_bank.sv"],
  "macros": ["fakeram_256x64"]
}
