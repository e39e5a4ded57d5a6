# Integration notes with the first figure of the export bus's latest row changed
/^Export bus, latest /s/[0-9][0-9.]* ps/999.9 ps/
