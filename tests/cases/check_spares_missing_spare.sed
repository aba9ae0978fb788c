# The OA21 of group 05 is renamed, so its planned name is missing.
# expect: spares: FAIL, missing spare_g05_OA21x2_0
s/^\( *- \)spare_g05_OA21x2_0 /\1renamed_g05_OA21x2_0 /
