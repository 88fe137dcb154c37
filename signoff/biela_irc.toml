include = "signoff/biela_irc.limits.toml"
design = "designs/biela_irc.json"
