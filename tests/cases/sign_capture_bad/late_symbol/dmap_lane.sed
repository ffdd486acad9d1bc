s/^  logic       sign;$/  logic       sign;\n  logic       sign_late;/
s/^      sign <= sign_taken;$/      sign <= sign_late;\n      sign_late <= sign_taken;/
