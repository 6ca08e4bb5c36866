s/^  PIN rdi_valid$/  PIN rdi_valid_x/
s/^  END rdi_valid$/  END rdi_valid_x/
