/^    - /s/ \(\(AO\|OA\)[0-9A-Za-z]*_ASAP7_75t\)_L / \1_SL /
